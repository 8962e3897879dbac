# ===========================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ===========================================================================

# Run in openroad with LEVEL (tile or top) and PLACED_ODB; the tile also
# needs TILE_CONFIG. Prints one line a finding and exits 1 on any.

set level    $::env(LEVEL)
set findings {}
set passed   {}

proc finding { text } {
  global findings
  lappend findings $text
}

proc um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

# ===========================================================================
# Tile
# ===========================================================================

proc check_tile { block die } {
  global passed
  set core [$block getCoreArea]

  # -------------------------------------------------------------------------
  # Starting utilization, on the floorplan database of the same run
  # -------------------------------------------------------------------------

  set floorplan_path [file join [file dirname $::env(PLACED_ODB)] 2_floorplan.odb]
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan [[$floorplan_db getChip] getBlock]
  set used 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set fp_core [$floorplan getCoreArea]
  set core_area [expr {[$fp_core dx] * double([$fp_core dy])}]
  set utilization [expr {100.0 * $used / $core_area}]
  if { $utilization < 54.0 || $utilization > 57.0 } {
    finding [format "starting utilization %.1f%%, target 56%% (54 to 57)" $utilization]
  }
  lappend passed [format "utilization %.1f%% at floorplan" $utilization]

  set width  [um [$die dx]]
  set height [um [$die dy]]
  if { abs($width - $height - 3.0) > 0.5 } {
    finding [format "outline %.3f x %.3f um, width should be height + 3 um" $width $height]
  }
  set height_steps [expr {$height / 0.27}]
  set width_steps  [expr {$width / 0.432}]
  if { abs($height_steps - round($height_steps)) > 1e-3 || abs($width_steps - round($width_steps)) > 1e-3 } {
    finding [format "outline %.3f x %.3f um is off the row height (0.27) or the M5 and site grid (0.432)" $width $height]
  }
  lappend passed [format "outline %.3f x %.3f um" $width $height]

  # -------------------------------------------------------------------------
  # SRAM columns, orientation and keep-outs
  # -------------------------------------------------------------------------

  set macros {}
  set columns {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if { $orient ni {R0 MY} } {
      finding "macro [$inst getName] has orientation $orient, not R0 or MY"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      finding "macro [$inst getName] is not fixed"
    }
    set pin_x [expr {$orient == "MY" ? [$box xMax] : [$box xMin]}]
    set side [expr {$orient == "MY" ? 1 : -1}]
    set probe_x [expr {$pin_x + $side * 1000}]
    if { $probe_x <= [$core xMin] || $probe_x >= [$core xMax] } {
      finding "macro [$inst getName] has its pins against the core edge"
    }
  }
  if { [llength $macros] != 13 } {
    finding "[llength $macros] SRAMs, the tile has 13"
  }

  # A column is a run of SRAMs whose x ranges overlap, at most 16.72 um wide.
  set spans {}
  foreach inst $macros {
    lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
  set column_x0 -1
  set column_x1 -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if { $x0 < $column_x1 } {
      set column_x1 [expr {max($column_x1, $x1)}]
    } else {
      if { $column_x0 >= 0 } {
        lappend columns [list $column_x0 $column_x1]
      }
      set column_x0 $x0
      set column_x1 $x1
    }
  }
  lappend columns [list $column_x0 $column_x1]
  foreach column $columns {
    lassign $column x0 x1
    if { $x1 - $x0 > 16720 } {
      finding "SRAM column at x [um $x0] is [um [expr {$x1 - $x0}]] um wide, more than 16.72"
    }
  }
  if { [llength $columns] != 5 } {
    finding "SRAMs stand in [llength $columns] columns, the plan has 5"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      if { $other == $inst } {
        continue
      }
      set obox [$other getBBox]
      set other_pin_x [expr {[$other getOrient] == "MY" ? [$obox xMax] : [$obox xMin]}]
      if { [$inst getOrient] == "MY" } {
        set facing [expr {[$obox xMin] >= [$box xMax] && [$obox xMin] < [$box xMax] + 2000}]
      } else {
        set facing [expr {[$obox xMax] <= [$box xMin] && [$obox xMax] > [$box xMin] - 2000}]
      }
      if { $facing && [$obox yMin] < [$box yMax] && [$box yMin] < [$obox yMax] } {
        finding "pins of [$inst getName] face [$other getName] within 2 um"
      }
    }
  }
  lappend passed "[llength $macros] SRAMs in [llength $columns] columns, R0 or MY, pins on channels"

  # The keep-out is held by the rows, which end 2 um from every SRAM. Cells
  # are checked too once they are legalized (on row origins).
  set halo 1900
  set close_rows 0
  set row_origins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_origins [$box yMin] 1
    foreach macro $macros {
      set mbox [$macro getBBox]
      if { [$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
           [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo } {
        incr close_rows
      }
    }
  }
  if { $close_rows > 0 } {
    finding "$close_rows rows reach into the 2 um keep-out of an SRAM"
  }
  set too_close 0
  set off_row 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    if { ![dict exists $row_origins [$box yMin]] } {
      incr off_row
    }
    foreach macro $macros {
      set mbox [$macro getBBox]
      if { [$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
           [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo } {
        incr too_close
      }
    }
  }
  if { $off_row > 0 } {
    set cell_note "cells not legalized yet ($off_row off rows), rows checked"
  } elseif { $too_close > 0 } {
    finding "$too_close cells inside the 2 um keep-out of an SRAM"
    set cell_note ""
  } else {
    set cell_note "no cell within 2 um of an SRAM"
  }
  set partial 0
  foreach blockage [$floorplan getBlockages] {
    if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
      incr partial
    }
  }
  if { $partial < 6 } {
    finding "$partial partial blockages at SRAM pin edges, the floorplan has 5"
  }
  lappend passed "keep-outs: no row within 2 um of an SRAM, $cell_note, $partial pin-edge blockages"

  # -------------------------------------------------------------------------
  # Pins
  # -------------------------------------------------------------------------

  # The pin script puts the 200 interface pins on every fifth M5 track from
  # 2 um west of the south-east corner, skipping the supply straps, which
  # spans about 54 um (flow/tile/pins.tcl); 60 um bounds that with room for
  # a few more skipped tracks, and a pin placed anywhere else on the edge is
  # caught.
  set pins 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [[$box getTechLayer] getName] != "M6" } {
            finding "supply pin [$bterm getName] on [[$box getTechLayer] getName], not M6"
          }
        }
      }
      continue
    }
    incr pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if { $layer != "M5" || [$box yMin] != [$die yMin] } {
          finding "pin [$bterm getName] is on $layer at [um $x] [um [$box yMin]], not on M5 at the south edge"
        } elseif { [$die xMax] - $x > 60000 } {
          finding "pin [$bterm getName] at x [um $x] is more than 60 um from the south-east corner"
        } elseif { ($x - 12) % 48 != 0 } {
          finding "pin [$bterm getName] at x [um $x] is off the M5 track grid"
        }
      }
    }
  }
  lappend passed "$pins signal pins on M5 within 60 um of the south-east corner, supply pins on M6"

  # -------------------------------------------------------------------------
  # Routing layers
  # -------------------------------------------------------------------------

  set config [read [open $::env(TILE_CONFIG)]]
  foreach {name want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} {
    if { ![regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $config -> value] || $value != $want } {
      finding "$name is [expr {[info exists value] ? $value : {unset}}], the tile routes M2 to M6"
    }
    unset -nocomplain value
  }
  set high_wires 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] \
             && [[$decoder getLayer] getRoutingLevel] > 6 } {
        incr high_wires
      }
    }
  }
  if { $high_wires > 0 } {
    finding "$high_wires signal wire shapes above M6"
  }
  lappend passed "routing layers M2 to M6 in the settings and the wires"

  # -------------------------------------------------------------------------
  # Scan chains
  # -------------------------------------------------------------------------

  set scan_flops 0
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      incr scan_flops
    }
  }
  set chained 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
      continue
    }
    incr chains
    set length 0
    set roots {}
    set reached [reach_through_buffers [$bterm getNet]]
    while { [lindex $reached 0] == "SI" && $length <= 2000 } {
      set flop [lindex $reached 1]
      incr length
      dict set roots [clock_root [[$flop findITerm CLK] getNet]] 1
      set reached [reach_through_buffers [[$flop findITerm QN] getNet]]
    }
    if { $reached != [list port "scan_out\[$index\]"] } {
      finding "chain $index does not end at scan_out\[$index\]"
    }
    if { $length == 0 || $length > 1000 } {
      finding "chain $index has $length flops (1 to 1000)"
    }
    if { [dict size $roots] != 1 } {
      finding "chain $index has [dict size $roots] clock domains: [dict keys $roots]"
    }
    incr chained $length
  }
  if { $chains != 8 } {
    finding "$chains scan chains, the tile has 8"
  }
  if { $chained != $scan_flops } {
    finding "$chained of $scan_flops scan flops are on a chain"
  }
  lappend passed "$chains chains, $chained of $scan_flops scan flops, one clock a chain"
}

# The scan input or output that a net reaches, through buffers and
# inverters that repair may have put on it: {SI flop}, {port name} or {}.
proc reach_through_buffers { net } {
  set queue [list $net]
  for { set step 0 } { $step < 64 && $queue != {} } { incr step } {
    set next {}
    foreach net $queue {
      if { $net == "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] == "SI" } {
          return [list SI $inst]
        }
        if { [[$iterm getMTerm] getName] == "A" && [regexp {^(BUF|INV|HB)} $master] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set queue $next
  }
  return {}
}

# A flop's clock domain: the port or cell at the root of its clock net, back
# through clock gates and buffers.
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return "open"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "open"
}

# ===========================================================================
# Top
# ===========================================================================

proc check_top { block die } {
  global passed
  set width  [um [$die dx]]
  set height [um [$die dy]]
  if { abs($width / $height - 2.0) > 0.01 } {
    finding [format "die %.3f x %.3f um is not 2:1" $width $height]
  }
  lappend passed [format "die %.3f x %.3f um" $width $height]

  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "voc_tile" } {
      regexp {(\d+)$} [$inst getName] -> number
      dict set tiles $number $inst
    }
  }
  if { [dict size $tiles] != 8 } {
    finding "[dict size $tiles] tiles, the top has 8"
    return
  }
  set expected {0 R0 1 R0 2 MY 3 MY 4 MX 5 MX 6 R180 7 R180}
  dict for {number inst} $tiles {
    if { [$inst getOrient] != [dict get $expected $number] } {
      finding "tile $number is [$inst getOrient], the plan has [dict get $expected $number]"
    }
  }
  lappend passed "8 tiles, orientations checked"

  # Neighbours in a row (t0 to t3, t4 to t7) and in a column (t k, t k+4)
  set pairs {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach a [lrange $row 0 end-1] b [lrange $row 1 end] {
      lappend pairs [list $a $b x]
    }
  }
  foreach a {0 1 2 3} {
    lappend pairs [list $a [expr {$a + 4}] y]
  }
  foreach pair $pairs {
    lassign $pair a b axis
    set box_a [[dict get $tiles $a] getBBox]
    set box_b [[dict get $tiles $b] getBBox]
    if { $axis == "x" } {
      set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
    } else {
      set gap [um [expr {[$box_a yMin] - [$box_b yMax]}]]
    }
    if { $gap < 0 || $gap > 10.0 } {
      finding [format "channel between t%d and t%d is %.3f um (0 to 10)" $a $b $gap]
    }
  }
  lappend passed "channels between tiles at most 10 um"
}

if { $level == "tile" } {
  check_tile $block $die
} elseif { $level == "top" } {
  check_top $block $die
} else {
  finding "LEVEL is $level, not tile or top"
}

foreach line $passed {
  puts "checked: $line"
}
foreach line $findings {
  puts "FLOORPLAN FAIL: $line"
}
if { $findings != {} } {
  puts "check_floorplan $level: [llength $findings] findings"
  exit 1
}
puts "check_floorplan $level: pass"
