# ===========================================================================
# tiles.tcl  Eight tiles in two rows, interface corners to the centre
# ===========================================================================

source $::env(VOC_ROOT)/flow/top/geometry.tcl

set block [ord::get_db_block]

# t0 to t3 west to east in the north row, t4 to t7 in the south row. The
# tile's pins sit at its south-east corner, so R0, MY, MX and R180 turn
# that corner towards the die centre in each quadrant.
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "voc_tile" } {
    continue
  }
  if { ![regexp {(\d+)$} [$inst getName] -> index] || $index > 7 } {
    utl::error FLW 811 "tile instance [$inst getName] has no number 0 to 7"
  }
  lassign [tile_place $index] row column orient
  set x [lindex $column_x $column]
  set y [expr {$row == "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if { $placed != 8 } {
  utl::error FLW 812 "found $placed tiles, expected 8"
}

# ---------------------------------------------------------------------------
# Pins on the top's tracks
# ---------------------------------------------------------------------------

# Every tile pin must land on an M5 track of the top, or the router
# reaches it off grid.
set off_track 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "voc_tile" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set phase [expr {fmod($centre - $m5_offset + 1e-6, $m5_pitch)}]
    if { $phase > 2e-6 } {
      incr off_track
    }
  }
}
if { $off_track > 0 } {
  utl::error FLW 813 "$off_track tile pins lie off the top's M5 tracks"
}

utl::info FLW 814 [format "tiles at x %s, y %.3f and %.3f um; channels %.3f um, spine %.3f um" \
  $column_x $south_y $north_y \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}] \
  [expr {$north_y - $south_y - $tile_height}]]
