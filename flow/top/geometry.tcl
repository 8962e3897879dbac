# ===========================================================================
# geometry.tcl  Top outline and tile origins from the tile's size
# ===========================================================================

# Two rows of four tiles with channels of at most 10 um. The north margin
# holds the top's units beside the AHB pins, the south margin only the
# scan and clock pins, and the west and east margins follow from the 2:1
# outline. With the units in the spine and the channels, global routing
# kept 88,220 gcell edges of overflow (top run 6), 51,762 with them in a
# 20 um north margin (top run 7), 41,800 at 40 um (top run 8) and 36,693
# at 55 um (top run 9). Every origin is snapped down onto the
# grid that puts the tile's M5 pins and M6 supply straps on the top's own
# tracks in the tile's orientation.
if { [info exists ::env(TOP_MARGINS)] } {
  lassign $::env(TOP_MARGINS) margin_north margin_south
} else {
  set margin_north 40.0
  set margin_south 11.0
}
set channel   10.0
set m5_pitch  0.048
set m5_offset 0.012
set m6_pitch  0.064
set m6_offset 0.016

set db         [ord::get_db]
set dbu        [[$db getTech] getDbUnitsPerMicron]
set tile       [$db findMaster voc_tile]
if { $tile == "NULL" } {
  utl::error FLW 801 "voc_tile has no abstract: run the top-views target first"
}
set tile_width  [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

# Largest value at or below limit on the grid phase + k * pitch
proc snap_down { limit phase pitch } {
  set steps [expr {floor(($limit - $phase) / $pitch + 1e-6)}]
  return [expr {round(($phase + $steps * $pitch) * 1000.0) / 1000.0}]
}

# Columns 0 and 1 keep the tile's x (R0, MX), columns 2 and 3 mirror it
# (MY, R180). The north row keeps the tile's y (R0, MY), the south row
# mirrors it (MX, R180).
set x_kept     0.0
set x_mirrored [expr {2 * $m5_offset - $tile_width}]
set y_kept     0.0
set y_mirrored [expr {2 * $m6_offset - $tile_height}]

set margin_x [expr {(2.0 * (2 * $tile_height + $channel + $margin_north + $margin_south) \
  - (4 * $tile_width + 3 * $channel)) / 2.0}]

set column_x {}
set limit $margin_x
foreach phase [list $x_kept $x_kept $x_mirrored $x_mirrored] {
  set x [snap_down $limit $phase $m5_pitch]
  lappend column_x $x
  set limit [expr {$x + $tile_width + $channel}]
}
set south_y [snap_down $margin_south $y_mirrored $m6_pitch]
set north_y [snap_down [expr {$south_y + $tile_height + $channel}] $y_kept $m6_pitch]

set die_width  [expr {[lindex $column_x 3] + $tile_width + [lindex $column_x 0]}]
set die_height [expr {round(($north_y + $tile_height + $margin_north) * 1000.0) / 1000.0}]

# centre lines of the spine and of the three vertical channels
set spine_y [expr {($south_y + $tile_height + $north_y) / 2.0}]
set channel_x {}
foreach column {0 1 2} {
  set west_end [expr {[lindex $column_x $column] + $tile_width}]
  lappend channel_x [expr {($west_end + [lindex $column_x [expr {$column + 1}]]) / 2.0}]
}
set middle_x [lindex $channel_x 1]

# tile t: row, column and orientation
proc tile_place { index } {
  set orient [lindex {R0 R0 MY MY MX MX R180 R180} $index]
  return [list [expr {$index < 4 ? "north" : "south"}] [expr {$index % 4}] $orient]
}
