# ===========================================================================
# congestion.tcl  Trial global route of one stage, not saved
# ===========================================================================

# Run through ORFS (make run RUN_SCRIPT=...) with TIMING_STAGE set. In the
# same session as the timing reports, global_route stopped without a
# message, so it runs in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(TIMING_STAGE)_congestion.rpt
