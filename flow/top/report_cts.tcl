# ===========================================================================
# report_cts.tcl  Top after the clock tree: slack, arrivals, port registers
# ===========================================================================

# One corner a session (REPORT_CORNER slow or fast), sign-off SDC in one
# mode (REPORT_MODE, func by default) with the tree propagated, placement parasitics and clock wires on M5
# as the flow estimates them.
set corner  $::env(REPORT_CORNER)
set code    [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_*.lib] 0]
}
read_liberty $::env(TOP_VIEWS)/voc_tile_$corner.lib
read_db $::env(TOP_ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
read_sdc $::env(VOC_ROOT)/constraints/inanga_voc.sdc
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

puts "corner $corner mode $::env(SIGNOFF_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

# Registers by unit, against the mean of all the top's core_clk registers
lassign [::clock_arrival::measure core_clk] name pins means
set mean [expr {[lindex [dict values $means] 0] * 1e12}]
set arrival {}
set units {}
dict for {pin corners} $pins {
  set time [expr {[lindex [dict values $corners] 0] * 1e12}]
  set inst [get_full_name [$pin instance]]
  dict set arrival $inst $time
  dict lappend units [lindex [split $inst /] 0] $time
}
set all [dict values $arrival]
puts [format "core_clk registers: %d, mean %.1f ps, min %.1f, max %.1f, spread %.1f" \
  [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
dict for {unit times} $units {
  if { [llength $times] < 10 } {
    continue
  }
  puts [format "  %-18s %5d  min %6.1f  max %6.1f" $unit [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# tile clock pins, midway between early and late
sta::worst_slack_cmd max
set tile_times {}
foreach pin [get_pins u_tile*/clk] {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend tile_times [expr {[lindex [dict values [dict get $found core_clk]] 0] * 1e12}]
}
puts [format "tile clk pins: min %.1f max %.1f ps; registers' mean %.1f ps after their mean" \
  [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times] \
  [expr {$mean - [tcl::mathop::+ {*}$tile_times] / [llength $tile_times]}]]

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

set registers {}
foreach port [get_ports {feat_tdata* feat_tvalid feat_tlast pcm_tready}] {
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 50 -endpoint_path_count 1] {
    lappend registers [get_full_name [[get_property $path endpoint] instance]]
  }
}
foreach port [get_ports {feat_tready pcm_tdata* pcm_tvalid}] {
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 50] {
    lappend registers [get_full_name [[get_property $path startpoint] instance]]
  }
}
set offsets {}
foreach register [lsort -unique $registers] {
  if { [dict exists $arrival $register] } {
    dict lappend offsets [lindex [split $register /] 0] [expr {[dict get $arrival $register] - $mean}]
  }
}
dict for {unit values} $offsets {
  puts [format "port registers %-16s %3d  offset from the mean %+.1f to %+.1f ps" $unit \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
