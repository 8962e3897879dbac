# ===========================================================================
# layer_rc.tcl  Global routing layers and M8/M9 parasitics of the top
# ===========================================================================

# Global routing layers
# With M7 as its top layer the global router keeps only 2.35 of M7's 5.31
# million track resources, losing M7 over the tiles, and the spine's lower
# layers overflowed (22,341 gcell edges, top run 11). With M8 in its stack
# at no capacity, M7 keeps all of them and the same placement routes with
# no overflow and no M8 wire. Signals stay within M7: route_layers.tcl sets
# the stack back to M7 before detailed routing.
# Clock nets above the leaves start at M5: with M4 allowed, the tile
# trunk's east half ran 101 um on M4 where the west half ran on M6, and the
# east tiles' clock pins came 21 to 27 ps after the west ones once
# extracted (top run 13), where the flow's estimate (M5) had them within
# 1 ps.
set_routing_layers -signal M2-M8 -clock M5-M8
set_global_routing_layer_adjustment M8 1.0

# M8 and M9 parasitics
# The platform's layer table stops at M7. The resistance is the extraction
# rules' figure; the capacitance per um is M7's from the platform's table,
# an estimate until extraction.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Bay repeaters released
# flow/top/bays.tcl holds its repeaters (dont_touch) through placement and
# the tree's repair. Global route's repair_design stops on a net whose only
# load is a held repeater (RSZ-3006, top run 17), so the hold ends here.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match bay_repeater_* [$inst getName]] && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 874 "$released bay repeaters released before global route"
