# ===========================================================================
# eco_route_layers.tcl  Detailed routing of the ECO within M7; held nets'
#                       spacing rules kept where ECO_HELD_RULE_GROW is 1
# ===========================================================================

# Sourced before each detailed route of the ECO (flow/top/eco.tcl and its
# sessions, flow/route_unrouted.tcl through REPAIR_DRT_SETUP), once every
# net that is not to be routed is held as special wires of its own net.
# A held net keeps its wires' shapes but not its non-default rule, so the
# router keeps only the layer's minimum spacing from it. On the preview
# top's ECO the grant wire tile_grant[3] ran 75 um on M6 on the track next
# to the clock root net (register_clock_root_net, twice the spacing by the
# rule trunk_spacing): 8.4 fF of coupling, 33.3 fF -> 39.6 fF on the root
# net in the flow's extraction, and the root's far branch was clocked
# 4.5 ps later than its near one, which took the hold of the scan input
# centre[66]/SI from above zero to -3.1 ps at SS.
#
# With ECO_HELD_RULE_GROW=1, each wire shape of a held net with a
# non-default rule, on M5 to M8, gets a copy grown on every side by the
# rule's spacing less the layer's minimum, as another special box of the
# same net, so that the router keeps the rule's spacing from it. The
# copies go with the held nets' special wires when those are released
# after routing. Below M5 the clock nets reach their pins, and growing
# their shapes there would take access points from neighbouring pins.
#
# It is off by default: no ECO whose sessions ran with the grown shapes
# converged (the preview's second, third and fourth trials, ended at
# sessions 44, 27 and 11, and release run 2's ECO on the fourth and on
# the sixth round's tops, whose checks named 58 to 21 and then 77, 56,
# 34, 36 and 53 markers between an ECO net and another), and their last
# markers lay in the spine's centre along the clock root's M6 wire (x 440
# to 510 um, corner spacing on M3 and M4); the one trial without them
# ended clean at its 13th session. Without them the router keeps only the
# layer's minimum spacing from a clock trunk, as the repair rounds do
# (open row held_rule_spacing), and sign-off's extraction times whatever
# coupling results.

source $::env(VOC_ROOT)/flow/top/route_layers.tcl
if { ![env_var_equals ECO_HELD_RULE_GROW 1] } {
  utl::info FLW 718 "held nets with a non-default rule keep their shapes as they are (ECO_HELD_RULE_GROW is not 1)"
  return
}

set eco_block [ord::get_db_block]
set eco_grown 0
set eco_grown_nets 0
foreach net [$eco_block getNets] {
  set rule [$net getNonDefaultRule]
  if { ![$net isSpecial] || $rule == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set grown_here 0
  foreach swire [$net getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [$box getTechLayer]
      if { [$layer getName] ni {M5 M6 M7 M8} } {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if { $layer_rule == "NULL" } {
        continue
      }
      set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if { $extra <= 0 } {
        continue
      }
      lappend boxes [list $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                       [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
    }
    foreach grown $boxes {
      odb::dbSBox_create $swire {*}$grown NONE
      incr grown_here
    }
  }
  if { $grown_here > 0 } {
    incr eco_grown $grown_here
    incr eco_grown_nets
  }
}
utl::info FLW 834 "$eco_grown wire shapes of $eco_grown_nets held nets with a non-default rule grown by its extra spacing on M5 to M8"
