# ===========================================================================
# post_cts_rerun.tcl  Post-tree hook alone, from the tree's snapshot
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_pre_repair_hold_setup.odb 4_1_pre_repair_hold_setup.sdc
set_wire_rc -clock -layer M5
source $::env(TILE_FLOW)/post_cts.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
file copy -force $::env(RESULTS_DIR)/4_1_cts.odb $::env(RESULTS_DIR)/4_cts.odb
