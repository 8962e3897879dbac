# ===========================================================================
# slew_driver.tcl  The top's fourth repair round: a repeater beside each
#                  logic gate that drives a sign-off slew pin
# ===========================================================================

# Run through the flow's 'run' target like flow/route_repair.tcl (make
# top-repair, round 4), with the same settings: REPAIR_IN (the third
# round's routed database), REPAIR_IN_SDC, REPAIR_OUT, REPAIR_SDC,
# REPAIR_SIGNOFF_DIR (sign-off's extraction of the third round's GDS),
# REPAIR_BAY_BUFFER and REPAIR_ROUTE_HELD. It writes REPAIR_OUT for the
# sessions of flow/route_unrouted.tcl, as a round does.
#
# The rounds give a slew pin on a net that crosses no row of tiles a
# stronger driver where the driver is a weaker buffer, and otherwise route
# the net at twice the width on M8 (REPAIR_WIDE_LAYERS). A logic gate
# cannot become a buffer, and a wider wire is more load for a weak gate:
# after the third round of release run 2 the grant wire tile_grant[7],
# driven by the arbiter's AND5x1 from the spine's centre to tile 7 and
# widened by that round, read 420.5 ps at SS where it had read 347.2 ps
# before the round (sign-off's limit 320 ps). So here each slew pin in
# sign-off's report whose net a logic gate drives gets a REPAIR_BAY_BUFFER
# beside that gate: the gate then drives the buffer and its loads within
# REPAIR_DRIVER_NEAR_UM (20 um by default) of it, and the buffer drives the
# net, with its name and its rule, to every load further off. Nothing else
# changes: no repair of slew, hold or setup, no clock change.
#
# A grant wire's repeater outside the arbiter is what flow/top/eco.tcl
# keeps in front of a tile's grant pin, so the ECO drives the repeater's
# input.
#
# REPAIR_TILE_PIN_SLEW_PS (the fifth round) adds the tiles' input pins
# whose slew at SS on sign-off's parasitics is over that limit. Sign-off
# judges slew at the cells' pins by their Liberty limits, and the tile's
# Liberty views give its pins none, so it passed the top after the fourth
# round while 123 of the tiles' 808 input pins read over 320 ps (up to
# 949 ps at u_tile5/scan_in[1]), and flat timing, which times through the
# tile's own first cells, missed setup by 55.0 ps at SS on the scan path
# from scan_in[47] into u_tile5. Each such pin's net gets: for a buffer
# weaker than REPAIR_BAY_BUFFER, that buffer in its place (the scan inputs'
# port buffers are BUFx3 and BUFx4 driving 200 um of M3); for an inverter
# or a logic gate, the repeater above; and in every case a new route with
# the clock nets' layer range in global routing (M5 and up, as the rounds
# route their widened nets), since the nets ran up to 200 um on M2 and M3
# (rx_tag and rx_data to tiles 3 and 7 from INVx4 and BUFx16f drivers).

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
foreach var {REPAIR_IN REPAIR_IN_SDC REPAIR_OUT REPAIR_SDC REPAIR_SIGNOFF_DIR REPAIR_BAY_BUFFER REPAIR_ROUTE_HELD} {
  if { ![info exists ::env($var)] || $::env($var) == "" } {
    utl::error FLW 700 "slew_driver.tcl needs $var"
  }
}
set slew_file $::env(REPAIR_SIGNOFF_DIR)/timing/func/SS/max_slew.rpt
set spef_dir  $::env(REPAIR_SIGNOFF_DIR)/parasitics
foreach file [list $slew_file $spef_dir/SS.spef] {
  if { ![file exists $file] } {
    utl::error FLW 701 "no sign-off report $file: run sign-off on the routed database first"
  }
}
load_design $::env(REPAIR_IN) $::env(REPAIR_IN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set near  [expr {round(([env_var_exists_and_non_empty REPAIR_DRIVER_NEAR_UM] ? $::env(REPAIR_DRIVER_NEAR_UM) : 20.0) * $dbu)}]
set master [[ord::get_db] findMaster $::env(REPAIR_BAY_BUFFER)]
if { $master == "NULL" } {
  utl::error FLW 702 "no master $::env(REPAIR_BAY_BUFFER)"
}

proc to_um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The slew pins as sign-off read them, before the change
read_spef -corner slow $spef_dir/SS.spef
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
utl::info FLW 703 "before the change, on sign-off's parasitics (slow corner):"
report_check_types -max_slew -violators

global_route -start_incremental
if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] } {
  file delete $::env(REPAIR_UPPER_LIST)
}

set slew_pins {}
set in [open $slew_file]
while { [gets $in line] >= 0 } {
  if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin_name] } {
    lappend slew_pins $pin_name
  }
}
close $in
set slew_pins [lsort -unique $slew_pins]
set tile_pins {}
if { [env_var_exists_and_non_empty REPAIR_TILE_PIN_SLEW_PS] } {
  set pin_limit $::env(REPAIR_TILE_PIN_SLEW_PS)
  set counted 0
  set blocks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend blocks [$inst getName]
    }
  }
  if { $blocks == {} } {
    utl::error FLW 717 "REPAIR_TILE_PIN_SLEW_PS: no hardened block in the database"
  }
  foreach pin [get_pins -of_objects [get_cells $blocks] -filter "direction==input"] {
    incr counted
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if { $slew > $pin_limit } {
      lappend tile_pins [get_full_name $pin]
    }
  }
  if { $counted == 0 } {
    utl::error FLW 714 "REPAIR_TILE_PIN_SLEW_PS: no input pin of a hardened block found"
  }
  utl::info FLW 715 "[llength $tile_pins] of $counted input pins of the hardened blocks over $pin_limit ps at SS"
}

set index 0
proc free_index { block start } {
  set index $start
  while { [$block findInst repair_driver_$index] != "NULL" || [$block findNet repair_driver_net_$index] != "NULL" } {
    incr index
  }
  return $index
}
set added {}
set sized {}
set rerouted 0
set touched [dict create]
set done_nets {}
proc upper_mark { net } {
  if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] } {
    set out [open $::env(REPAIR_UPPER_LIST) a]
    puts $out [$net getName]
    close $out
  }
}
foreach pin_name [concat $slew_pins $tile_pins] {
  set at_tile [expr {[lsearch -exact $tile_pins $pin_name] >= 0 && [lsearch -exact $slew_pins $pin_name] < 0}]
  set pin [get_pins -quiet $pin_name]
  if { $pin == {} } {
    utl::warn FLW 704 "slew pin $pin_name not found"
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" || [lsearch -exact $done_nets [$net getName]] >= 0 } {
    continue
  }
  lappend done_nets [$net getName]
  set driver ""
  set loads {}
  foreach it [$net getITerms] {
    if { [$it isOutputSignal] } {
      set driver $it
    } else {
      lappend loads $it
    }
  }
  if { $driver == "" || [[[$driver getInst] getMaster] isBlock] } {
    utl::warn FLW 705 "slew pin $pin_name: net [$net getName] has no gate driver, left"
    continue
  }
  set gate [$driver getInst]
  set gate_master [[$gate getMaster] getName]
  if { $at_tile && [regexp {^BUFx([0-9]+)} $gate_master - drive] } {
    if { $drive < 12 } {
      $gate swapMaster $master
      lappend sized $gate
      foreach it [$gate getITerms] {
        set n [$it getNet]
        if { $n != "NULL" && ![$n isSpecial] } {
          dict set touched [$n getName] $n
        }
      }
      set note "$gate_master -> $::env(REPAIR_BAY_BUFFER)"
    } else {
      dict set touched [$net getName] $net
      set note "$gate_master kept"
      incr rerouted
    }
    upper_mark $net
    utl::info FLW 716 "tile pin $pin_name: net [$net getName] from [$gate getName], $note, routed again on M5 and up"
    continue
  }
  if { [regexp {^(BUF|INV)} $gate_master] && !($at_tile && [regexp {^INV} $gate_master]) } {
    utl::info FLW 706 "slew pin $pin_name: net [$net getName] is driven by $gate_master [$gate getName], left to the rounds' own rules"
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set close {}
  set far 0
  foreach it $loads {
    lassign [$it getAvgXY] ok lx ly
    if { abs($lx - $dx) + abs($ly - $dy) <= $near } {
      lappend close $it
    } else {
      incr far
    }
  }
  if { $far == 0 } {
    utl::warn FLW 707 "slew pin $pin_name: net [$net getName] has no load beyond [to_um $near] um of its driver, left"
    continue
  }
  set index [free_index $block $index]
  set repeater [odb::dbInst_create $block $master repair_driver_$index]
  set short [odb::dbNet_create $block repair_driver_net_$index]
  $short setSigType SIGNAL
  $driver disconnect
  $driver connect $short
  foreach it $close {
    $it disconnect
    $it connect $short
  }
  [$repeater findITerm A] connect $short
  [$repeater findITerm Y] connect $net
  lassign [$gate getLocation] gx gy
  $repeater setLocation $gx $gy
  $repeater setPlacementStatus PLACED
  lappend added $repeater
  dict set touched [$net getName] $net
  dict set touched [$short getName] $short
  set rule [$net getNonDefaultRule]
  utl::info FLW 708 [format "slew pin %s: net %s from %s %s at (%.1f,%.1f): %s drives it to %d loads, the gate keeps %d near loads%s" \
    $pin_name [$net getName] $gate_master [$gate getName] [to_um $dx] [to_um $dy] [$repeater getName] $far [llength $close] \
    [expr {$rule == "NULL" ? "" : ", rule [$rule getName] kept"}]]
  # the long net keeps to M5 and up in global routing, as the rounds' widened nets do
  upper_mark $net
}
utl::info FLW 709 "[llength $slew_pins] slew pins in sign-off, [llength $tile_pins] tile pins: [llength $added] repeaters beside their drivers, [llength $sized] drivers sized up, $rerouted nets only routed again"
if { $added == {} && $sized == {} && $rerouted == 0 } {
  utl::error FLW 710 "no slew pin that this round changes: nothing for it to do"
}
set added [concat $added $sized]

# Legalize the repeaters alone
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of every cell within a site row and 1 um of a repeater lose
# their wires too, as in a round (flow/route_repair.tcl, section 7: the
# router stops with DRT-1231 on pins beside a new cell otherwise).
set reach_x [expr {round(1.0 * $dbu)}]
set reach_y [expr {round(0.27 * $dbu)}]
set neighbours 0
foreach repeater $added {
  set box [$repeater getBBox]
  lassign [$repeater getLocation] rx ry
  utl::info FLW 711 [format "%s placed at (%.2f,%.2f)" [$repeater getName] [to_um $rx] [to_um $ry]]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  foreach other [$block getInsts] {
    if { [[$other getMaster] isBlock] } {
      continue
    }
    set obox [$other getBBox]
    if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 } {
      continue
    }
    foreach iterm [$other getITerms] {
      set n [$iterm getNet]
      if { $n != "NULL" && ![$n isSpecial] && ![dict exists $touched [$n getName]] } {
        dict set touched [$n getName] $n
        incr neighbours
      }
    }
  }
}
# A rerouted net that ran REPAIR_KEEP_UPPER_UM um or more on M5 to M7
# keeps to M5 and up, as in a round (flow/route_repair.tcl, section 7):
# the fifth round of release run 2 rerouted the M7 and M8 nets that the
# third had widened for two slew pins (scan_out_repeater_69_4/A, wire3059/A),
# as neighbours of resized buffers, without this, and they came back on
# the lower layers at 351.5 and 438.6 ps.
proc upper_um { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0.0
  }
  set length 0
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { ![$shape isVia] && [[$shape getTechLayer] getName] in {M5 M6 M7 M8} } {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [to_um $length]
}
set kept_upper 0
if { [env_var_exists_and_non_empty REPAIR_KEEP_UPPER_UM] } {
  dict for {name n} $touched {
    if { [$n getSigType] eq "SIGNAL" && [upper_um $n] >= $::env(REPAIR_KEEP_UPPER_UM) } {
      upper_mark $n
      incr kept_upper
    }
  }
}
set destroyed 0
dict for {name n} $touched {
  set wire [$n getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 712 "[llength $added] cells added or resized, [dict size $touched] nets touched ($neighbours beside the new cells, $kept_upper kept to M5 and up), $destroyed wires removed"

# Held routing, as a round's (flow/route_held.tcl): every other net stays
# as it is; the nets that a violation names are left for the sessions.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
source $::env(REPAIR_ROUTE_HELD)
if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] } {
  file delete $::env(REPAIR_ROUTED_LIST) $::env(REPAIR_ROUTED_LIST).keepout $::env(REPAIR_ROUTED_LIST).last $::env(REPAIR_ROUTED_LIST).spots
} else {
  utl::error FLW 713 "slew_driver.tcl needs REPAIR_ROUTED_LIST for the sessions' rule check"
}
set violations [route_held repair]
if { $violations != 0 } {
  orfs_write_db $results/$::env(REPAIR_OUT)
  utl::info FLW 950 "wrote $::env(REPAIR_OUT) with the nets named by $violations violations unrouted (-1: DRT-1231)"
  exit
}
if { ![design_is_routed] } {
  utl::error FLW 984 "nets left unrouted after the round's detailed routing"
}
orfs_write_db $results/$::env(REPAIR_OUT)
utl::info FLW 957 "wrote $::env(REPAIR_OUT), the rule check next"
