# ===========================================================================
# channels.tcl  Keep the vertical channels between the tiles free of cells
# ===========================================================================

# Sourced before detailed placement (PRE_DETAIL_PLACE_TCL). The three
# vertical channels between the tile columns are 10 um wide, and above and
# below the spine they carry only the wires between the north margin, the
# spine and the south margin. Over a tile the top has no horizontal layer
# (the tile routes M1 to M6), so a cell in such a channel can be reached
# sideways only through the channel itself. In the placed top of run 8,
# 1,936 cells stood in the channels (port buffers, repair buffers of the
# units' long nets, and cells of the core registers and the scheduler that
# joined no region), and global routing overflowed there on M2 and M3 with
# capacity 0 on the tiles beside the channel (41,800 gcell edges).
#
# Each movable cell in a channel above or below the spine goes to the
# nearer end of its channel, and the channels lose their rows and taps, so
# that this and every later legalization (clock tree, repair, the ECO)
# keeps cells out. The spine, the margins and the ECO room (which has a
# blockage of its own, for the ECO to remove) are left as they are. Rows
# and taps stay in a repeater bay halfway up each channel beside the rows
# named in TOP_BAY_ROWS, which flow/top/bays.tcl fills at the end.

source $::env(VOC_ROOT)/flow/top/geometry.tcl

set block [ord::get_db_block]
lassign $::env(TOP_TILE_HALO) halo_x halo_y
set core    [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set spine_ly [expr {$south_y + $tile_height + $halo_y}]
set spine_uy [expr {$north_y - $halo_y}]
set eco_ly   [expr {$spine_ly - 16.0}]

# Channel boxes {lx ly ux uy} in um: the width between two columns, from
# the row's outer halo edge to the spine. The south box of the middle
# channel stops below the ECO room.
set boxes {}
foreach column {0 1 2} {
  set lx [expr {[lindex $column_x $column] + $tile_width}]
  set ux [lindex $column_x [expr {$column + 1}]]
  set north_top [expr {$north_y + $tile_height + $halo_y}]
  lappend boxes [list $lx $spine_uy $ux $north_top north]
  set south_top [expr {$column == 1 ? $eco_ly : $spine_ly}]
  lappend boxes [list $lx [expr {$south_y - $halo_y}] $ux $south_top south]
}

# Global placement also leaves cells on the tiles themselves (1,229 in the
# first run with this script), which legalization would otherwise push
# into the nearest channel. So every movable cell inside a tile row, on a
# tile or in a channel, goes to the nearest free band: the spine or the
# north (south) margin straight above (below) it, or the west or east
# margin beside an outer tile. Legalization then moves it only a little.
set rows [list \
  [list north [expr {$north_y - $halo_y}] [expr {$north_y + $tile_height + $halo_y}]] \
  [list south [expr {$south_y - $halo_y}] [expr {$south_y + $tile_height + $halo_y}]]]
set row_lx [expr {[lindex $column_x 0] - $halo_x}]
set row_ux [expr {[lindex $column_x 3] + $tile_width + $halo_x}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
    continue
  }
  set bbox [$inst getBBox]
  set width  [expr {([$bbox xMax] - [$bbox xMin]) / double($dbu)}]
  set height [expr {([$bbox yMax] - [$bbox yMin]) / double($dbu)}]
  set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
  set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
  # A cell of a unit region goes to the nearest point of its region when
  # it lies outside it; the region's boxes are clear of the tile rows.
  set group [$inst getGroup]
  if { $group != "NULL" && [$group getRegion] != "NULL" } {
    set best {}
    foreach box [[$group getRegion] getBoundaries] {
      set lx [expr {[$box xMin] / double($dbu)}]
      set ly [expr {[$box yMin] / double($dbu)}]
      set ux [expr {[$box xMax] / double($dbu) - $width}]
      set uy [expr {[$box yMax] / double($dbu) - $height}]
      set x [expr {min(max($cx - $width / 2.0, $lx), $ux)}]
      set y [expr {min(max($cy - $height / 2.0, $ly), $uy)}]
      set distance [expr {abs($x + $width / 2.0 - $cx) + abs($y + $height / 2.0 - $cy)}]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $x $y]
      }
    }
    if { $best != {} && [lindex $best 0] > 1e-3 } {
      $inst setLocation [expr {round([lindex $best 1] * $dbu)}] [expr {round([lindex $best 2] * $dbu)}]
      incr moved
    }
    continue
  }
  if { $cx < $row_lx || $cx > $row_ux } {
    continue
  }
  foreach row $rows {
    lassign $row name ly uy
    if { $cy < $ly || $cy > $uy } {
      continue
    }
    # candidates {distance x y dx dy room}: the lower left corner just
    # beyond the row's edge, the direction away from it, and the depth of
    # the free band there. A cell goes a quarter of its distance from the
    # edge into the band (at most the band's depth), so that the cells of
    # one channel keep their order and do not pile up on one spot, which
    # made legalization take more than 50 minutes.
    set candidates {}
    set x0 [expr {$cx - $width / 2.0}]
    set y0 [expr {$cy - $height / 2.0}]
    set spine_room [expr {$spine_uy - $spine_ly - $height - 0.6}]
    set north_room [expr {$core_uy - ($north_y + $tile_height + $halo_y) - $height - 0.6}]
    set south_room [expr {($south_y - $halo_y) - $core_ly - $height - 0.6}]
    if { $name == "north" } {
      lappend candidates [list [expr {$cy - $ly}] $x0 [expr {$ly - $height - 0.3}] 0 -1 $spine_room]
      if { $north_room > 0.0 } {
        lappend candidates [list [expr {$uy - $cy}] $x0 [expr {$uy + 0.3}] 0 1 $north_room]
      }
    } else {
      lappend candidates [list [expr {$uy - $cy}] $x0 [expr {$uy + 0.3}] 0 1 $spine_room]
      if { $south_room > 0.0 } {
        lappend candidates [list [expr {$cy - $ly}] $x0 [expr {$ly - $height - 0.3}] 0 -1 $south_room]
      }
    }
    set west_room [expr {$row_lx - $core_lx - $width - 0.6}]
    set east_room [expr {$core_ux - $row_ux - $width - 0.6}]
    if { $west_room > 0.0 && $cx < [lindex $column_x 0] + $tile_width } {
      lappend candidates [list [expr {$cx - $row_lx}] [expr {$row_lx - $width - 0.3}] $y0 -1 0 $west_room]
    }
    if { $east_room > 0.0 && $cx > [lindex $column_x 3] } {
      lappend candidates [list [expr {$row_ux - $cx}] [expr {$row_ux + 0.3}] $y0 1 0 $east_room]
    }
    if { $candidates == {} } {
      utl::error FLW 861 "[$inst getName] has no free band beside it"
    }
    lassign [lindex [lsort -real -index 0 $candidates] 0] distance x y dx dy room
    set depth [expr {min(0.25 * $distance, max($room, 0.0))}]
    set x [expr {$x + $dx * $depth}]
    set y [expr {$y + $dy * $depth}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved
    break
  }
}

# The unit regions steer global placement only. The legalizer keeps every
# cell outside its group's region out of all regions, so a repair buffer
# that lands in the north margin beside the AHB slave, or in the spine
# beside the centre, would be searched out of a region 60 to 120 um wide;
# with the regions in place legalization took over 50 minutes. They are
# removed here, once their cells stand inside them (cts_pre.tcl used to
# do this before the clock tree).
set regions 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
utl::info FLW 863 "$regions unit regions removed before legalization"

# The channels lose their rows and their taps, so that this and every
# later legalization (clock tree, repair, the ECO) keeps cells out. A hard
# blockage would do the same, but the taps under it then fail the
# placement check (DPL-0033). With no cell in a channel, no cell needs
# a tap there.
proc inside_box { bbox box dbu } {
  lassign $box lx ly ux uy
  return [expr {[$bbox xMin] >= round($lx * $dbu) - 1 && [$bbox xMax] <= round($ux * $dbu) + 1 \
    && [$bbox yMin] >= round($ly * $dbu) - 1 && [$bbox yMax] <= round($uy * $dbu) + 1}]
}
# Repeater bays: rows and taps kept halfway up each channel, beside the
# middle of each tile row (flow/top/bays.tcl)
if { [info exists ::env(TOP_BAY_HEIGHT)] } {
  set bay_height $::env(TOP_BAY_HEIGHT)
} else {
  set bay_height 0.0
}
set bay_boxes {}
if { $bay_height > 0.0 } {
  foreach column {0 1 2} {
    set lx [expr {[lindex $column_x $column] + $tile_width}]
    set ux [lindex $column_x [expr {$column + 1}]]
    foreach row [list [list north $north_y] [list south $south_y]] {
      lassign $row row_name row_y
      if { $row_name ni $::env(TOP_BAY_ROWS) } {
        continue
      }
      set mid [expr {$row_y + $tile_height / 2.0}]
      lappend bay_boxes [list $lx [expr {$mid - $bay_height / 2.0}] $ux [expr {$mid + $bay_height / 2.0}]]
    }
  }
}
proc in_bay { bbox bay_boxes dbu } {
  foreach box $bay_boxes {
    if { [inside_box $bbox $box $dbu] } {
      return 1
    }
  }
  return 0
}

set rows_removed 0
foreach row [$block getRows] {
  if { [in_bay [$row getBBox] $bay_boxes $dbu] } {
    continue
  }
  foreach box $boxes {
    if { [inside_box [$row getBBox] $box $dbu] } {
      odb::dbRow_destroy $row
      incr rows_removed
      break
    }
  }
}
set taps_removed 0
foreach inst [$block getInsts] {
  if { ![string match TAPCELL* [[$inst getMaster] getName]] || [in_bay [$inst getBBox] $bay_boxes $dbu] } {
    continue
  }
  foreach box $boxes {
    if { [inside_box [$inst getBBox] $box $dbu] } {
      odb::dbInst_destroy $inst
      incr taps_removed
      break
    }
  }
}
utl::info FLW 862 "$moved cells moved out of the tile rows, $rows_removed channel rows and $taps_removed taps removed"

if { $bay_boxes != {} } {
  source $::env(VOC_ROOT)/flow/top/bays.tcl
}
