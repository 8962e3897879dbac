# ===========================================================================
# pins.tcl  Top pins by edge, next to the logic they serve
# ===========================================================================

source $::env(VOC_ROOT)/flow/top/geometry.tcl

set block [ord::get_db_block]

# Ports whose name starts with prefix, buses in bit order
proc ports_with_prefix { block prefix } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [string match "${prefix}*" [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Places names in order along one edge, centred on centre, one pin every
# spacing tracks of the edge's layer.
proc place_row { names edge centre spacing } {
  if { $edge in {north south} } {
    set layer M5
    set pitch 0.048
    set offset 0.012
    set size {0.024 0.192}
  } else {
    set layer M4
    set pitch 0.048
    set offset 0.012
    set size {0.192 0.024}
  }
  set step  [expr {$spacing * $pitch}]
  set first [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
  set track [expr {round(($first - $offset) / $pitch)}]
  foreach name $names {
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      north { set location [list $along 1e6] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
      east  { set location [list 1e6 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr track $spacing
  }
}

# ---------------------------------------------------------------------------
# North: AHB-Lite at the middle channel
# ---------------------------------------------------------------------------

set ahb_inputs  {}
set ahb_outputs {}
foreach name [ports_with_prefix $block ahb_] {
  if { [[$block findBTerm $name] getIoType] == "OUTPUT" } {
    lappend ahb_outputs $name
  } else {
    lappend ahb_inputs $name
  }
}
place_row [concat $ahb_inputs {hclk hresetn} $ahb_outputs] north $middle_x 8

# ---------------------------------------------------------------------------
# West and east: features and PCM at the spine
# ---------------------------------------------------------------------------

place_row [ports_with_prefix $block feat_] west $spine_y 8
place_row [ports_with_prefix $block pcm_] east $spine_y 8

# ---------------------------------------------------------------------------
# South: clock, reset and scan
# ---------------------------------------------------------------------------

# Each tile's chains leave from its interface corner, which faces the
# channel beside it: tiles 0 and 4 the west channel, 1, 2, 5 and 6 the
# middle one, 3 and 7 the east one. The top's chains 64 to 71 sit in the
# middle with the clock, the reset and the test controls.
proc chain_pins { first last } {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set west_chains   [concat [chain_pins 0 7] [chain_pins 32 39]]
set middle_chains [concat [chain_pins 8 23] [chain_pins 40 55]]
set east_chains   [concat [chain_pins 24 31] [chain_pins 56 63]]
set top_chains    [chain_pins 64 71]

place_row $west_chains south [lindex $channel_x 0] 4
place_row $east_chains south [lindex $channel_x 2] 4
set half [expr {[llength $middle_chains] / 2}]
place_row [concat [lrange $middle_chains 0 [expr {$half - 1}]] \
  [lrange $top_chains 0 7] scan_en clk rst_n scan_mode [lrange $top_chains 8 end] \
  [lrange $middle_chains $half end]] south $middle_x 4

# every signal port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 803 "port [$bterm getName] has no edge"
  }
}
