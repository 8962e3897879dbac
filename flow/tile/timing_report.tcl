# ===========================================================================
# timing_report.tcl  Slack, paths, cells and Vt mix of one stage
# ===========================================================================

# Run through ORFS (make run RUN_SCRIPT=...) with TIMING_STAGE set to a
# result's stem, for example 3_place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_STAGE).sdc
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 \
  -format full_clock_expanded -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# ---------------------------------------------------------------------------
# Cells and threshold mix
# ---------------------------------------------------------------------------

report_design_area
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} } {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr counts $vt
  incr total
}
dict for {vt count} $counts {
  puts [format "Vt %-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts "standard cells without taps: $total"

