# ===========================================================================
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ===========================================================================

# The SDC is read again with the tree built, so that at_mean_arrival gives
# the port delays from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
