# ===========================================================================
# floorplan.tcl  SRAM columns, keep-outs and channels of the tile
# ===========================================================================

# Outline, set at RTL freeze from the frozen RTL's synthesis:
#   cells and SRAMs           19,366.1 um2 (50,726 cells, 13 SRAMs)
#   SRAM area                 6 x 16.72 x 84 + 6 x 16.72 x 42 + 8.36 x 42
#                             = 12,991.4 um2
#   scan swap                 + 7,509 flops x 0.0729 = 547.4 um2
#   core at 56%               (19,366.1 + 547.4) / 0.56 = 35,560 um2
#   core                      (W - 0.864) x (H - 1.080), W = H + 3
#                             gives H = 188.05 um
#   height on the row height  H = 700 x 0.27 = 189.000 um
#   width on M5 and sites     W = 445 x 0.432 = 192.240 um
#   core                      191.376 x 187.920 = 35,963.4 um2
# The floorplan measured 56% before taps (20,178 um2). The first outline,
# 196.128 x 193.320 um from the first synthesis (59,926 cells), started the
# landed RTL at 54.1%. TILE_WIDTH and TILE_HEIGHT in config.mk hold the
# outline.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_lx   [expr {[$core xMin] / double($dbu)}]
set core_ly   [expr {[$core yMin] / double($dbu)}]
set core_ux   [expr {[$core xMax] / double($dbu)}]
set core_uy   [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# SRAMs by master
# ---------------------------------------------------------------------------

proc insts_of_master { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set weights [insts_of_master $block fakeram_256x128]
set vectors [insts_of_master $block fakeram_256x64]
set rings   [insts_of_master $block fakeram7_256x32]

if { [llength $weights] != 6 || [llength $vectors] != 6 || [llength $rings] != 1 } {
  utl::error FLW 901 "tile needs 6 weight, 6 vector and 1 ring SRAM;\
    found [llength $weights], [llength $vectors], [llength $rings]"
}

# ---------------------------------------------------------------------------
# Columns
# ---------------------------------------------------------------------------

# Five columns of 16.72 um. West to east: weights A (pins east), channel W,
# weights B (pins west) back to back with weights C (pins east), the
# central logic channel, vectors D (pins west), channel E, vectors and
# ring E (pins west) flush with the east edge. Every pin edge faces a
# channel, and columns A and E are flush with the core edge so that no
# short rows lie beside them.
set column_width   16.72
set west_channel   20.088
set east_channel   18.144
set site           0.054

proc snap { value grid } {
  return [expr {round($value / $grid) * $grid}]
}

set x_a  $core_lx
set x_b  [snap [expr {$x_a + $column_width + $west_channel}] $site]
set x_c  [expr {$x_b + $column_width}]
set x_e  [expr {$core_ux - $column_width}]
set x_d  [snap [expr {$x_e - $east_channel - $column_width}] $site]
set central_channel [expr {$x_d - $x_c - $column_width}]

# Columns hang from the north edge, so the rows under them join the
# channels along the south edge. The top edge is on the M4 pitch, so the
# SRAM pins lie on M4 tracks.
set m4_pitch   0.048
set column_top [expr {floor($core_uy / $m4_pitch) * $m4_pitch}]

utl::info FLW 902 [format "columns at x %.3f %.3f %.3f %.3f %.3f, channels W %.3f C %.3f E %.3f um" \
  $x_a $x_b $x_c $x_d $x_e $west_channel $central_channel $east_channel]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

proc place_sram { block name x y orient } {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set weight_slots [list \
  [list $x_a 1 MY] [list $x_a 2 MY] \
  [list $x_b 1 R0] [list $x_b 2 R0] \
  [list $x_c 1 MY] [list $x_c 2 MY]]
# Stacked SRAMs stand sram_gap apart. Abutted, the pin rd_out[0], 0.048 um
# above a macro's bottom edge, broke the M4 spacing to the obstruction of
# the macro below it, in all seven stacks, and no routing pass could mend
# it (tile runs 7 and 8). The gap is a whole number of M4 pitches, so the
# pins stay on M4 tracks.
set sram_gap 0.48
proc slot_y { top height level gap } {
  return [expr {$top - $level * $height - ($level - 1) * $gap}]
}

foreach name $weights slot $weight_slots {
  lassign $slot x level orient
  place_sram $block $name $x [slot_y $column_top 84.0 $level $sram_gap] $orient
}

# Hidden buffers in column D; scratch stores and the ring in column E, the
# ring lowest, next to the bus interface in the south-east corner. The ring
# is half a column wide and sits flush with the east edge, so that no short
# rows lie east of it and channel E widens beside it.
set vector_slots [list \
  [list $x_d 1] [list $x_d 2] [list $x_d 3] [list $x_d 4] \
  [list $x_e 1] [list $x_e 2]]
foreach name $vectors slot $vector_slots {
  lassign $slot x level
  place_sram $block $name $x [slot_y $column_top 42.0 $level $sram_gap] R0
}
set ring_width [expr {[[[$block findInst [lindex $rings 0]] getMaster] getWidth] / double($dbu)}]
set ring_top [expr {[slot_y $column_top 42.0 2 $sram_gap] - $sram_gap}]
set ring_height [expr {[[[$block findInst [lindex $rings 0]] getMaster] getHeight] / double($dbu)}]
place_sram $block [lindex $rings 0] [expr {$core_ux - $ring_width}] [expr {$ring_top - $ring_height}] R0

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Hold buffers for the SRAM inputs (about five an input) need free sites
# at the pin edges, so the placer may fill only part of a 4 um strip there.
set pin_strip 4.0
set weight_bottom [slot_y $column_top 84.0 2 $sram_gap]
create_blockage -region [list [expr {$x_a + $column_width}] $weight_bottom \
  [expr {$x_a + $column_width + $pin_strip}] $column_top] -max_density 40
create_blockage -region [list [expr {$x_b - $pin_strip}] $weight_bottom \
  $x_b $column_top] -max_density 40
create_blockage -region [list [expr {$x_c + $column_width}] $weight_bottom \
  [expr {$x_c + $column_width + $pin_strip}] $column_top] -max_density 40
create_blockage -region [list [expr {$x_d - $pin_strip}] [slot_y $column_top 42.0 4 $sram_gap] \
  $x_d $column_top] -max_density 40
create_blockage -region [list [expr {$x_e - $pin_strip}] $ring_top \
  $x_e $column_top] -max_density 40
create_blockage -region [list [expr {$core_ux - $ring_width - $pin_strip}] [expr {$ring_top - $ring_height}] \
  [expr {$core_ux - $ring_width}] $ring_top] -max_density 40

# The rows under the west columns are the only M1-M4 path between channel W
# and the central channel, so they stay free for wires.
create_blockage -region [list $core_lx $core_ly [expr {$x_c + $column_width}] $weight_bottom] -soft
