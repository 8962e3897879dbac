# ===========================================================================
# pins.tcl  Tile interface pins at the south-east corner
# ===========================================================================

# Every tile port sits on the south edge next to the south-east corner, on
# M5 tracks of the die grid, so that the top's mirrored copies (MX, MY,
# R180) put them on its own tracks. The corner faces the die centre in every
# copy, so request and grant go nearest to it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]

set port_order {
  rb_req rb_gnt rb_level rb_tx_valid rb_tx_tag rb_tx_data
  rb_rx_valid rb_rx_tag rb_rx_data clk rst_n sts_busy ctl_id
  scan_en scan_mode scan_in scan_out
}

# ---------------------------------------------------------------------------
# Ports in edge order
# ---------------------------------------------------------------------------

set ordered {}
set placed_names {}
foreach group $port_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name == $group || [regexp "^${group}\\\[(\\d+)\\\]$" $name -> index] } {
      lappend bits $name
    }
  }
  if { $bits == {} } {
    utl::error FLW 911 "no tile port matches $group"
  }
  foreach name [lsort -dictionary $bits] {
    lappend ordered $name
    lappend placed_names $name
  }
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed_names [$bterm getName]] < 0 } {
    utl::error FLW 912 "tile port [$bterm getName] has no place on the south edge"
  }
}

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# M5 tracks lie at 0.012 + 0.048 k. Pins take every fifth track, from
# 2 um west of the corner, and skip the M5 supply straps with a track of
# space on each side. On every second track the 200 pins filled 21 um, and
# the two tiles that face each other across the spine put 400 pins into one
# 21 by 10 um box, which the top's global route could not enter (top run 5).
set m5_pitch   0.048
set m5_offset  0.012
set pin_step   5
set pin_size   {0.024 0.192}
lassign $::env(TILE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set core_lx    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

proc on_strap { x core_lx pitch offset pair_width clearance } {
  set phase [expr {fmod($x - $core_lx - $offset, $pitch)}]
  if { $phase < 0 } {
    set phase [expr {$phase + $pitch}]
  }
  return [expr {$phase > $pitch - $clearance || $phase < $pair_width + $clearance}]
}

set track [expr {int(floor(($die_ux - 2.0 - $m5_offset) / $m5_pitch))}]
foreach name $ordered {
  set x [expr {$m5_offset + $track * $m5_pitch}]
  while { [on_strap $x $core_lx $strap_pitch $strap_offset $pair_width 0.1] } {
    incr track -1
    set x [expr {$m5_offset + $track * $m5_pitch}]
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size $pin_size
  incr track -$pin_step
}

utl::info FLW 913 [format "%d tile pins on M5 along the south edge, x %.3f to %.3f um" \
  [llength $ordered] [expr {$m5_offset + ($track + $pin_step) * $m5_pitch}] [expr {$die_ux - 2.0}]]
