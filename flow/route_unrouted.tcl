# ===========================================================================
# route_unrouted.tcl  Held routing and rule check of a routed database, one
#                     a session
# ===========================================================================

# A fresh session after a held routing (flow/route_repair.tcl, the ECO's
# flow/top/eco.tcl, or an earlier session of this script) has written
# REPAIR_OUT:
#  - where nets are left without wires (FLW-0950 before), every routed net
#    is held as fixed metal and only those nets are routed
#    (flow/route_held.tcl); it writes REPAIR_OUT with FLW-0957 (routed, its
#    rule check still to come) or FLW-0950 (nets left for another session);
#  - where every net is routed, the router's rule check runs around the
#    routed nets (rule_check in flow/route_held.tcl); every net named by a
#    marker that names a net of REPAIR_ROUTED_LIST loses its wires (a
#    clean check is repeated around every listed net), and it
#    writes REPAIR_OUT with FLW-0950, or ends with FLW-0989 when no such
#    marker is left.
# The router runs once a session: a second detailed route in one session
# stopped on DRT-0053 on top run 17.

source $::env(SCRIPTS_DIR)/load.tcl
foreach var {REPAIR_OUT REPAIR_IN_SDC REPAIR_ROUTE_HELD REPAIR_ROUTED_LIST} {
  if { ![info exists ::env($var)] || $::env($var) == "" } {
    utl::error FLW 990 "route_unrouted.tcl needs $var"
  }
}
set results $::env(RESULTS_DIR)
load_design $::env(REPAIR_OUT) $::env(REPAIR_IN_SDC)
source $::env(REPAIR_ROUTE_HELD)
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" \
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  set violations [route_held $::env(RUN_LOG_NAME_STEM)]
  orfs_write_db $results/$::env(REPAIR_OUT)
  if { $violations != 0 } {
    utl::info FLW 950 "wrote $::env(REPAIR_OUT) with the nets named by $violations violations unrouted (-1: DRT-1231)"
    exit
  }
  if { ![design_is_routed] } {
    utl::error FLW 984 "nets left unrouted after the held routing"
  }
  utl::info FLW 957 "wrote $::env(REPAIR_OUT): $unrouted nets routed, the rule check next"
  exit
}
set named [rule_check $::env(RUN_LOG_NAME_STEM)]
# Clean around the nets routed last: once more around every net that the
# stage routed, before the result counts as clean.
if { $named == 0 } {
  file delete $::env(REPAIR_ROUTED_LIST).last
  set named [rule_check $::env(RUN_LOG_NAME_STEM)_all]
}
if { $named != 0 } {
  orfs_write_db $results/$::env(REPAIR_OUT)
  utl::info FLW 950 "wrote $::env(REPAIR_OUT) with the nets named by $named rule-check markers unrouted"
  exit
}
if { ![design_is_routed] } {
  utl::error FLW 984 "nets left unrouted after the held routing"
}
utl::info FLW 989 "$::env(REPAIR_OUT): rule check clean on every net that the held routing routed"
