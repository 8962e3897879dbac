# ===========================================================================
# scan_stitch.tcl  Link scan flops into chains by location
# ===========================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set chain_limit 1000

# ---------------------------------------------------------------------------
# Flops by clock domain
# ---------------------------------------------------------------------------

# A flop's domain is the port or cell at the root of its clock net, traced
# back through clock gates (GCLK to CLK) and buffers. Falling-edge flops
# form a domain of their own.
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
  set master [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master -> edge] } {
    continue
  }
  set root "[clock_root [[$inst findITerm CLK] getNet]]/$edge"
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

set flop_count 0
dict for {root flops} $domains {
  incr flop_count [llength $flops]
}
if { $flop_count > $chain_count * $chain_limit } {
  utl::error FLW 941 "$flop_count scan flops exceed $chain_count chains of $chain_limit"
}
if { [dict size $domains] > $chain_count } {
  utl::error FLW 942 "[dict size $domains] clock domains for $chain_count chains"
}

# Chains go to domains in proportion to their flops, at least one each.
set chains_of {}
set left $chain_count
set roots [lsort [dict keys $domains]]
foreach root $roots {
  dict set chains_of $root 1
  incr left -1
}
while { $left > 0 } {
  set worst ""
  set worst_length 0
  foreach root $roots {
    set length [expr {double([llength [dict get $domains $root]]) / [dict get $chains_of $root]}]
    if { $length > $worst_length } {
      set worst $root
      set worst_length $length
    }
  }
  dict incr chains_of $worst
  incr left -1
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# Flops are walked as a serpentine over horizontal bands of 10 um, then
# cut into runs of equal length, so that each chain covers one area.
set band [expr {10 * [$block getDbUnitsPerMicron]}]

proc serpentine { flops band } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# The first stage of a synchronizer (voc_sync2, register stage1) must not end
# a chain, as its output may be metastable in capture.
proc is_sync_first_stage { inst } {
  return [regexp {sync[^/]*/stage1} [$inst getName]]
}

set chains {}
foreach root $roots {
  set order [serpentine [dict get $domains $root] $band]
  set parts [dict get $chains_of $root]
  set total [llength $order]
  set start 0
  for { set part 0 } { $part < $parts } { incr part } {
    set end [expr {($total * ($part + 1)) / $parts}]
    set chain [lrange $order $start [expr {$end - 1}]]
    if { [is_sync_first_stage [lindex $chain end]] } {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains [list $root $chain]
    set start $end
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 943 "no port $name"
  }
  return [$bterm getNet]
}

# The RTL ties scan_out low. Remove the tie cell and any buffer between it
# and the port, so that the chain's last stage drives the port net alone.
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
      utl::error FLW 944 "[$net getName] is driven by [$inst getName] ($master)"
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

set vt [lindex [split $::env(TAP_CELL_NAME) _] end]
set buffer_master   [$db findMaster "BUFx2_ASAP7_75t_$vt"]
set inverter_master [$db findMaster "INVx2_ASAP7_75t_$vt"]

set index 0
foreach item $chains {
  lassign $item root chain
  set length [llength $chain]
  if { $length > $chain_limit } {
    utl::error FLW 945 "chain $index has $length flops"
  }

  # Each chain starts at a buffer beside its port, since the port buffers
  # of the flow are placed before the chains exist and some scan_in ports
  # then reached the chain head unbuffered (tile run 7).
  set in_net [port_net $block "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_${index}_net"]
  [$in_buffer findITerm Y] connect $previous
  set in_box [[lindex [$in_net getBTerms] 0] getBBox]
  $in_buffer setLocation [$in_box xMin] [$in_box yMin]
  $in_buffer setPlacementStatus PLACED
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Each SDFH stage inverts (QN only), so a chain of odd length ends in an
  # inverter and every chain passes its data unchanged.
  set out_net [port_net $block "scan_out\[$index\]"]
  free_output_net $out_net
  set master [expr {$length % 2 ? $inverter_master : $buffer_master}]
  set driver [odb::dbInst_create $block $master "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED

  utl::info FLW 946 "chain $index: $length flops, clock $root, [expr {$length % 2 ? {inverting end} : {buffered end}}]"
  incr index
}

global_connect
