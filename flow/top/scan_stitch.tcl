# ===========================================================================
# scan_stitch.tcl  The top's scan chains, one clock a chain
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_limit 1000

# Chains 0 to 63 are the tiles' own, wired port to pin by the RTL. The
# top's clk flops take chains 64 to 70 and its hclk flops chain 71.
set chains_of {
  port:clk  {64 65 66 67 68 69 70}
  port:hclk {71}
}

# ---------------------------------------------------------------------------
# Flops by clock domain
# ---------------------------------------------------------------------------

# A flop's domain is the port at the root of its clock net, traced back
# through clock gates (GCLK to CLK) and buffers.
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return "open:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "deep:[$net getName]"
}

set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if { ![dict exists $chains_of $root] } {
    utl::error FLW 871 "[$inst getName] is clocked from $root, which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# The top's flops lie in the spine, the channels and the margins, far apart
# from one another. A Hilbert curve over the die keeps each run of the
# order within one area, where a serpentine over the die would jump from
# margin to margin on every band.
set die     [$block getDieArea]
set order_bits 9
set side    [expr {max([$die dx], [$die dy])}]
set cell_size [expr {double($side) / (1 << $order_bits)}]

proc hilbert_index { x y bits } {
  set size [expr {1 << $bits}]
  set index 0
  for { set s [expr {$size / 2}] } { $s > 0 } { set s [expr {$s / 2}] } {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

# The first stage of a synchronizer (voc_sync2, register stage1) must not
# end a chain, as its output may be metastable in capture.
proc is_sync_first_stage { inst } {
  return [regexp {sync[^/]*/stage1} [$inst getName]]
}

# A chain's first and last flops are timed from and to its ports in
# operation too, within the scan budget. The run of the order is walked out
# on every second flop and back on the others, which closes it into a ring
# of short steps, and the ring is opened at the flop nearest the ports.
proc near_the_ports { block chain index } {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outward {}
  set inward {}
  set position 0
  foreach inst $chain {
    if { $position % 2 == 0 } {
      lappend outward $inst
    } else {
      set inward [linsert $inward 0 $inst]
    }
    incr position
  }
  set ring [concat $outward $inward]
  set nearest 0
  set nearest_distance ""
  set position 0
  foreach inst $ring {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if { $nearest_distance eq "" || $distance < $nearest_distance } {
      set nearest $position
      set nearest_distance $distance
    }
    incr position
  }
  return [concat [lrange $ring $nearest end] [lrange $ring 0 [expr {$nearest - 1}]]]
}

set chains {}
dict for {root numbers} $chains_of {
  if { ![dict exists $domains $root] } {
    utl::error FLW 872 "no flop is clocked from $root"
  }
  set keyed {}
  foreach flop [dict get $domains $root] {
    lassign $flop inst x y
    set cx [expr {min(int($x / $cell_size), (1 << $order_bits) - 1)}]
    set cy [expr {min(int($y / $cell_size), (1 << $order_bits) - 1)}]
    lappend keyed [list [hilbert_index $cx $cy $order_bits] [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  set parts [llength $numbers]
  set total [llength $order]
  if { $total > $parts * $chain_limit } {
    utl::error FLW 873 "$total flops on $root exceed $parts chains of $chain_limit"
  }
  set start 0
  for { set part 0 } { $part < $parts } { incr part } {
    set end [expr {($total * ($part + 1)) / $parts}]
    set chain [lrange $order $start [expr {$end - 1}]]
    set start $end
    set chain [near_the_ports $block $chain [lindex $numbers $part]]

    # the nearest flop that is no first stage moves to the end
    set last [expr {[llength $chain] - 1}]
    set move $last
    while { $move >= 0 && [is_sync_first_stage [lindex $chain $move]] } {
      incr move -1
    }
    if { $move < 0 } {
      utl::error FLW 874 "chain [lindex $numbers $part] holds only synchronizer first stages"
    }
    if { $move != $last } {
      set flop [lindex $chain $move]
      set chain [concat [lreplace $chain $move $move] [list $flop]]
    }
    lappend chains [list [lindex $numbers $part] $root $chain]
  }
}

# ---------------------------------------------------------------------------
# Chain ports
# ---------------------------------------------------------------------------

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 875 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low. The tie cell and any buffer
# between it and the port are removed, so that the chain's last stage
# drives the port net alone.
proc free_output_net { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(TIELO|TIEHI|BUF)} $master] } {
      utl::error FLW 876 "[$net getName] is driven by [$inst getName] ($master)"
    }
    set input ""
    if { [string match BUF* $master] } {
      set input [[$inst findITerm A] getNet]
    }
    $driver disconnect
    set others 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        incr others
      }
    }
    if { $others == 0 } {
      odb::dbInst_destroy $inst
    }
    if { $input == "" } {
      return
    }
    set net $input
    if { [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0 } {
      return
    }
  }
}

set vt $::env(PRIMARY_VT_TAG)
set buffer_master   [$db findMaster "BUFx2_ASAP7_75t_$vt"]
set inverter_master [$db findMaster "INVx2_ASAP7_75t_$vt"]
set repeater_master [$db findMaster "BUFx4f_ASAP7_75t_$vt"]

# ---------------------------------------------------------------------------
# Port wires
# ---------------------------------------------------------------------------

# The top's chain ports stand at the middle of the south edge, up to 600 um
# from the chain ends in the margins. Those wires are timed against the
# scan budget in operation too, and repair_design leaves them unrepeated,
# so repeaters stand every 100 um along the free area: down the margin and
# along the south margin for a chain end in the west or east margin, else
# along the spine or the north margin to the middle channel and down it.
source $::env(VOC_ROOT)/flow/top/geometry.tcl
set repeat_spacing [expr {100.0 * $dbu}]
set west_edge [expr {[lindex $column_x 0] * $dbu}]
set east_edge [expr {([lindex $column_x 3] + $tile_width) * $dbu}]

proc port_route { block name x y west_edge east_edge } {
  set box [[$block findBTerm $name] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { $x < $west_edge || $x > $east_edge } {
    set corner [list $x $port_y]
  } else {
    set corner [list $port_x $y]
  }
  return [list [list $x $y] $corner [list $port_x $port_y]]
}

# Repeaters named prefix_N every spacing along a path of points
proc place_repeaters { block master prefix points spacing } {
  set repeaters {}
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {int(floor($length / $spacing - 0.5))}]
  for { set k 1 } { $k <= $count } { incr k } {
    set along [expr {$k * $length / ($count + 1)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set part [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if { $along <= $part } {
        set share [expr {$part > 0 ? $along / $part : 0}]
        set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set along [expr {$along - $part}]
    }
    set repeater [odb::dbInst_create $block $master "${prefix}_$k"]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
  }
  return $repeaters
}

# Links buffers from net input onwards; the last drives net output, or a
# new net that is returned
proc link_buffers { block buffers input output prefix } {
  set previous $input
  set last [expr {[llength $buffers] - 1}]
  set position 0
  foreach buffer $buffers {
    [$buffer findITerm A] connect $previous
    if { $position == $last && $output != "NULL" } {
      set previous $output
    } else {
      set previous [odb::dbNet_create $block "${prefix}_$position"]
    }
    [$buffer findITerm Y] connect $previous
    incr position
  }
  return $previous
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

foreach item $chains {
  lassign $item index root chain
  set length [llength $chain]

  lassign [[lindex $chain 0] getLocation] first_x first_y
  set route [lreverse [port_route $block "scan_in\[$index\]" $first_x $first_y $west_edge $east_edge]]
  set repeaters [place_repeaters $block $repeater_master "scan_in_repeater_$index" $route $repeat_spacing]
  set previous [link_buffers $block $repeaters [port_net $block "scan_in\[$index\]"] NULL "scan_in_wire_$index"]
  set repeated [llength $repeaters]

  set wire 0.0
  set last_x ""
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    lassign [$inst getLocation] x y
    if { $last_x ne "" } {
      set wire [expr {$wire + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    }
    set last_x $x
    set last_y $y
  }

  # Each SDFH stage inverts (QN only), so a chain of odd length ends in an
  # inverter and every chain passes its data unchanged.
  set out_net [port_net $block "scan_out\[$index\]"]
  free_output_net $out_net
  set master [expr {$length % 2 ? $inverter_master : $buffer_master}]
  set driver [odb::dbInst_create $block $master "scan_out_driver_$index"]
  $driver setLocation $last_x $last_y
  $driver setPlacementStatus PLACED
  set route [port_route $block "scan_out\[$index\]" $last_x $last_y $west_edge $east_edge]
  set repeaters [place_repeaters $block $repeater_master "scan_out_repeater_$index" $route $repeat_spacing]
  link_buffers $block [concat [list $driver] $repeaters] $previous $out_net "scan_out_wire_$index"
  incr repeated [llength $repeaters]

  utl::info FLW 877 [format "chain %d: %d flops, clock %s, %.0f um between flops, %d repeaters to the ports, %s" \
    $index $length $root $wire $repeated \
    [expr {$length % 2 ? "inverting end" : "buffered end"}]]
}

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate on the die. Left to
# repair_design, the net became one string of 25 buffers and 2.4 ns from
# the port to the frame buffer. The pins are grouped instead along the
# Hilbert order, each group under a buffer at its centre, and the buffers
# again, until a few drive the port's net.
proc hilbert_groups { items size bits cell_size } {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set cx [expr {min(int($x / $cell_size), (1 << $bits) - 1)}]
    set cy [expr {min(int($y / $cell_size), (1 << $bits) - 1)}]
    lappend keyed [list [hilbert_index $cx $cy $bits] $item]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count [expr {int(ceil([llength $ordered] / double($size)))}]
  set groups {}
  for { set group 0 } { $group < $count } { incr group } {
    set first [expr {([llength $ordered] * $group) / $count}]
    set last  [expr {([llength $ordered] * ($group + 1)) / $count - 1}]
    lappend groups [lrange $ordered $first $last]
  }
  return $groups
}

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
# the net that the port's input buffer drives, if it has one
foreach iterm [$enable_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$iterm isInputSignal] && [string match BUF* [$master getName]] } {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}

set items {}
foreach iterm [$enable_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [[$iterm getMTerm] getName] ne "SE" } {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  lappend items [list $iterm $x $y]
}

set leaf_master  [$db findMaster "BUFx4f_ASAP7_75t_$vt"]
set upper_master [$db findMaster "BUFx12f_ASAP7_75t_$vt"]
set level 0
set fanout 24
set buffers 0
while { [llength $items] > 4 } {
  set master [expr {$level == 0 ? $leaf_master : $upper_master}]
  set next {}
  set index 0
  foreach group [hilbert_groups $items $fanout $order_bits $cell_size] {
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item object x y
      if { $level == 0 } {
        $object disconnect
        $object connect $net
      } else {
        [$object findITerm A] disconnect
        [$object findITerm A] connect $net
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $buffer $x $y]
    incr index
    incr buffers
  }
  set items $next
  incr level
  set fanout 8
}
utl::info FLW 878 "scan_en: $buffers buffers in $level levels, [llength $items] on the port's net"

global_connect
