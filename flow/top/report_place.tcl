# ===========================================================================
# report_place.tcl  Placed top: area, slack, loop reserve, port registers
# ===========================================================================

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_db $::env(TOP_ODB)
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(TOP_VIEWS)/voc_tile_slow.lib
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set die_area [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]
puts [format "die %.3f x %.3f um, %d top cells, %.1f um2" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $cells $cell_area]
report_design_area

# ---------------------------------------------------------------------------
# Slack at SS in func, sign-off SDC
# ---------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
read_sdc $::env(VOC_ROOT)/constraints/inanga_voc.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end

# request to grant: worst pair against the period and the reserve
set loop [lindex [find_timing_paths -through [get_pins u_tile*/rb_req] \
  -to [get_pins u_tile*/rb_gnt] -path_delay max] 0]
puts [format "request to grant: worst slack %.1f ps (reserve 128 ps)" [get_property $loop slack]]
report_checks -through [get_pins u_tile*/rb_req] -to [get_pins u_tile*/rb_gnt] -format full

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# distance from each feat_ and pcm_ port to the register it meets first
set farthest 0
foreach port [get_ports {feat_* pcm_*}] {
  set bterm [$block findBTerm [get_name $port]]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if { [get_property $port direction] == "input" } {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1]
    set pins {}
    foreach path $paths {
      lappend pins [get_property $path endpoint]
    }
  } else {
    set paths [find_timing_paths -to $port -path_delay max]
    set pins {}
    foreach path $paths {
      lappend pins [get_property $path startpoint]
    }
  }
  foreach pin $pins {
    if { [catch { get_full_name $pin } register] } {
      set register $pin
    }
    set inst [$block findInst [file dirname $register]]
    if { $inst == "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($dbu) - $px) + abs($y / double($dbu) - $py)}]
    if { $distance > $farthest } {
      set farthest $distance
      set worst "[get_name $port] to $register"
    }
  }
}
puts [format "port registers: farthest %.1f um (%s)" $farthest $worst]
