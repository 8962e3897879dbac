# ===========================================================================
# bays.tcl  Repeaters halfway across the tile rows
# ===========================================================================

# Sourced by channels.tcl once the channels are cleared, with bay_boxes,
# column_x and the tile geometry set. Over a tile the top routes on M7
# alone and has no site, so a net between the spine and a margin ran 212 um
# in one stage. On top run 16 such wires carried 2.8 kOhm and 56 fF
# (sign-off extraction, about twice the flow's M7 capacitance), ended in
# 365 to 423 ps of slew at SS, and gave every setup miss. Each net that
# crosses the middle of a tile row gets one repeater in a bay: the bays in
# the three channels, or the west or east margin at the same height. The
# repeater drives the pins on the far side of the row from the driver.

set bay_master [[ord::get_db] findMaster $::env(TOP_BAY_BUFFER)]
if { $bay_master == "NULL" } {
  utl::error FLW 870 "no master $::env(TOP_BAY_BUFFER) for the bay repeaters"
}

set row_lx [lindex $column_x 0]
set row_ux [expr {[lindex $column_x 3] + $tile_width}]
set west_x [expr {($core_lx + $row_lx - $halo_x) / 2.0}]
set east_x [expr {($row_ux + $halo_x + $core_ux) / 2.0}]

# pin position in um, and whether it drives the net
proc pin_place { object kind dbu } {
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if { $kind eq "iterm" } {
    set drives [$object isOutputSignal]
  } else {
    set drives [expr {[$object getIoType] eq "INPUT"}]
  }
  return [list $object $kind $x $y $drives]
}

set bay_count {}
set repeaters 0
set placed {}
foreach row [list [list north $north_y] [list south $south_y]] {
  lassign $row row_name row_y
  if { $row_name ni $::env(TOP_BAY_ROWS) } {
    continue
  }
  set mid [expr {$row_y + $tile_height / 2.0}]

  # bays of this row: {x lx ly ux uy}
  set bays [list [list $west_x $west_x $mid $west_x $mid]]
  foreach box $bay_boxes {
    lassign $box lx ly ux uy
    if { $ly < $mid && $uy > $mid } {
      lappend bays [list [expr {($lx + $ux) / 2.0}] [expr {$lx + $halo_x}] $ly [expr {$ux - $halo_x}] $uy]
    }
  }
  lappend bays [list $east_x $east_x $mid $east_x $mid]

  set crossings {}
  set left 0
  set side_count {}

  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
      continue
    }
    # clock nets are the tree's, and get no repeater here
    set pins {}
    set clock 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      if { [string tolower [[$iterm getMTerm] getName]] eq "clk" } {
        set clock 1
        break
      }
      lappend pins [pin_place $iterm iterm $dbu]
    }
    if { $clock } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend pins [pin_place $bterm bterm $dbu]
    }
    set drivers [lsearch -all -inline -index 4 $pins 1]
    if { [llength $drivers] != 1 } {
      continue
    }
    lassign [lindex $drivers 0] - - driver_x driver_y
    set far {}
    set xs {}
    set near_xs {}
    foreach pin $pins {
      lassign $pin - - x y drives
      lappend xs $x
      if { !$drives && ($y > $mid) != ($driver_y > $mid) } {
        lappend far $pin
      } else {
        lappend near_xs $x
      }
    }
    if { $far == {} } {
      continue
    }
    # a net that stays in the west or east margin crosses no tile
    if { [tcl::mathfunc::max {*}$xs] < $row_lx || [tcl::mathfunc::min {*}$xs] > $row_ux } {
      continue
    }

    set far_x 0.0
    foreach pin $far {
      set far_x [expr {$far_x + [lindex $pin 2]}]
    }
    set far_x [expr {$far_x / [llength $far]}]
    set costs {}
    foreach bay $bays {
      lappend costs [list [expr {abs([lindex $bay 0] - $driver_x) + abs([lindex $bay 0] - $far_x)}] $bay]
    }
    set costs [lsort -real -index 0 $costs]
    set direct [expr {abs($driver_x - $far_x)}]
    lappend crossings [list [expr {[lindex $costs 1 0] - [lindex $costs 0 0]}] $net $far $costs \
      [tcl::mathfunc::min {*}$near_xs] [tcl::mathfunc::max {*}$near_xs] $direct]
  }

  # Each net takes the bay that adds the least horizontal wire, up to a
  # bay's capacity; the nets that lose most by a detour choose first.
  foreach crossing [lsort -real -decreasing -index 0 $crossings] {
    lassign $crossing - net far costs near_lx near_ux direct
    set key ""
    foreach choice $costs {
      lassign $choice cost bay
      lassign $bay bay_x lx ly ux uy
      if { $cost - $direct > $::env(TOP_BAY_DETOUR) } {
        break
      }
      # a net whose near-side pins all lie east (west) of the bay adds a
      # wire along the spine from that side; one that spans the bay adds none
      set sides {}
      if { $near_lx > $bay_x + $channel / 2.0 } {
        lappend sides east
      }
      if { $near_ux < $bay_x - $channel / 2.0 } {
        lappend sides west
      }
      set room [expr {![dict exists $bay_count "$row_name [format %.0f $bay_x]"] || \
        [dict get $bay_count "$row_name [format %.0f $bay_x]"] < $::env(TOP_BAY_CAPACITY)}]
      foreach side $sides {
        if { [dict exists $side_count "$bay_x $side"] && \
             [dict get $side_count "$bay_x $side"] >= $::env(TOP_BAY_SIDE_CAPACITY) } {
          set room 0
        }
      }
      if { $room } {
        set key "$row_name [format %.0f $bay_x]"
        break
      }
    }
    if { $key eq "" } {
      incr left
      continue
    }
    foreach side $sides {
      dict incr side_count "$bay_x $side"
    }
    dict incr bay_count $key

    # spread the repeaters over the bay's rows and width
    set slot [expr {[dict get $bay_count $key] - 1}]
    set rows_in_bay [expr {max(1, int(($uy - $ly) / 0.27) - 1)}]
    set x [expr {$lx + ($ux - $lx) * (($slot / $rows_in_bay) % 4) / 4.0}]
    set y [expr {$ly + 0.27 * ($slot % $rows_in_bay)}]

    set name "bay_repeater_${row_name}_$repeaters"
    set repeater [odb::dbInst_create $block $bay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach pin $far {
      set object [lindex $pin 0]
      $object disconnect
      $object connect $output
    }
    $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $repeater setPlacementStatus PLACED
    lappend placed $repeater
    incr repeaters
  }
  utl::info FLW 873 "$row_name row: [llength $crossings] crossings, $left left without a repeater"
}

# Repair may size the repeaters up but must not take them out, and the
# south pass moves north repeaters' inputs, so they are held only now.
foreach repeater $placed {
  $repeater setDoNotTouch 1
}

dict for {key count} $bay_count {
  utl::info FLW 871 "bay $key: $count repeaters"
}
utl::info FLW 872 "$repeaters bay repeaters ($::env(TOP_BAY_BUFFER))"
