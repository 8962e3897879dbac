# ===========================================================================
# bumps.tcl  Bump feed points on the M9 supply straps
# ===========================================================================

# Writes the [power] sources of the top's sign-off configuration. Bumps are
# 16 um square, 50 um apart for each rail, VDD at (25 + 50 i, 25 + 50 j)
# and VSS offset by 25 um in x and y. Each feed point lies on an M9 strap
# of the bump's rail under the pad, at the pad's centre and 6 um either
# side of it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pad   16.0
set pitch 50.0

set lines {}
set counts {}
foreach {net first} {VDD 25.0 VSS 50.0} {
  # x of this net's M9 straps
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]

  set points {}
  for {set x $first} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $first} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        if { abs($strap - $x) <= $pad / 2 } {
          foreach dy {-6.0 0.0 6.0} {
            lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
          }
        }
      }
    }
  }
  dict set counts $net [llength $points]
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

set out [open $::env(VOC_BUMPS_FILE) w]
set rule "# [string repeat = 75]"
puts $out $rule
puts $out "# inanga_voc.bumps.toml  Bump feed points, written by flow/top/bumps.tcl"
puts $out $rule
puts $out ""
puts $out "# Generated from the placed top's M9 straps by 'make top-place'; do not edit."
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out

utl::info FLW 831 "bump feed points: VDD [dict get $counts VDD], VSS [dict get $counts VSS]"
