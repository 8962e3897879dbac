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

set index 0
proc free_index { block start } {
  set index $start
  while { [$block findInst repair_driver_$index] != "NULL" || [$block findNet repair_driver_net_$index] != "NULL" } {
    incr index
  }
  return $index
}
set added {}
set touched [dict create]
set done_nets {}
foreach pin_name $slew_pins {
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
  if { [regexp {^(BUF|INV)} $gate_master] } {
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
  if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] } {
    set out [open $::env(REPAIR_UPPER_LIST) a]
    puts $out [$net getName]
    close $out
  }
}
utl::info FLW 709 "[llength $slew_pins] slew pins in sign-off: [llength $added] repeaters beside their logic drivers"
if { $added == {} } {
  utl::error FLW 710 "no slew pin with a logic driver: nothing for this round to do"
}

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
set destroyed 0
dict for {name n} $touched {
  set wire [$n getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 712 "[llength $added] cells added, [dict size $touched] nets touched ($neighbours beside the new cells), $destroyed wires removed"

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
