# ===========================================================================
# eco_loop.tcl  Request to grant loop slack on the flow's extraction
# ===========================================================================

# Run through the flow's 'run' target with ECO_LOOP_ODB (a database in
# RESULTS_DIR) and ECO_LOOP_LABEL. Extracts the layout with the rules of
# the flow's final report, times it with the top's functional SDC at SS
# and FF, and adds one line to REPORTS_DIR/5_2_eco.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
foreach var {ECO_LOOP_ODB ECO_LOOP_LABEL} {
  if { ![env_var_exists_and_non_empty $var] } {
    utl::error FLW 940 "eco_loop.tcl needs $var"
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_LOOP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics before the SDC, whose port budgets count from the register
# nearest the mean clock arrival that it finds when it is read
set spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_LOOP_ODB)]_loop.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set ::env(VOC_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VOC_ROOT)/constraints/inanga_voc.sdc
set_propagated_clock [all_clocks]

set loop_pins [list -through [get_pins u_tile*/rb_req] -to [get_pins u_tile*/rb_gnt]]
report_checks {*}$loop_pins -path_delay max -corner slow -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
report_checks {*}$loop_pins -path_delay min -corner fast -digits 1

# Worst of the 64 request to grant pairs, then each grant pin's worst
set setup [get_property [lindex [find_timing_paths {*}$loop_pins -path_delay max -corner slow] 0] slack]
set hold  [get_property [lindex [find_timing_paths {*}$loop_pins -path_delay min -corner fast] 0] slack]
set pins {}
for { set tile 0 } { $tile < 8 } { incr tile } {
  set path [lindex [find_timing_paths -through [get_pins u_tile*/rb_req] \
    -to [get_pins u_tile$tile/rb_gnt] -path_delay max -corner slow] 0]
  lappend pins [format "t%d %.1f" $tile [get_property $path slack]]
}
set design_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set design_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]

set line [format "%-34s setup %.1f ps at SS, hold %.1f ps at FF (design: %.1f / %.1f ps); by grant pin: %s" \
  "loop, $::env(ECO_LOOP_LABEL)" $setup $hold $design_setup $design_hold [join $pins ", "]]
utl::info FLW 941 $line
set out [open $::env(REPORTS_DIR)/5_2_eco.rpt a]
puts $out $line
close $out
file delete $spef
