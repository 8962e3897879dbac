# ===========================================================================
# placed_timing.tcl  Setup and hold of a placed level in one mode
# ===========================================================================

# openroad -exit scripts/placed_timing.tcl with LEVEL (voc_tile or
# inanga_voc), PLACED_ODB, SIGNOFF_MODE (func or shift) and, for the top,
# TOP_VIEWS set. One corner is loaded a session, as sign-off does.

set root     [file normalize [file dirname [info script]]/..]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set level    $::env(LEVEL)

foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
if { $level == "inanga_voc" } {
  set view [dict get {SS slow TT typical FF fast} $corner]
  read_liberty $::env(TOP_VIEWS)/voc_tile_$view.lib
}

read_db $::env(PLACED_ODB)
read_sdc $root/constraints/$level.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "level $level mode $::env(SIGNOFF_MODE) corner $corner"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
