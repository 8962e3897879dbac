# ===========================================================================
# guards.tcl  Stop the flow on loose constraints, macros or supplies
# ===========================================================================

# Sourced after global placement, once the chains are stitched. Any finding
# stops the run with an error, so CI fails on the landing that caused it.

set block    [ord::get_db_block]
set findings {}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The canonical SDC of the flow has already lost names that matched nothing,
# so the committed file is read again and its messages are kept.
utl::redirectStringBegin
read_sdc $::env(TILE_SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|matched no|no (ports|pins|cells|nets|clocks) match} $line] } {
    lappend findings "constraint matches nothing: [string trim $line]"
  }
}

utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_messages [utl::redirectStringEnd]
foreach line [split $setup_messages "\n"] {
  if { [string trim $line] != "" } {
    lappend findings "check_setup: [string trim $line]"
  }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend findings "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    lappend findings "macro $name has orientation [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend findings "macro $name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      lappend findings "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if { [llength $macros] != 13 } {
  lappend findings "[llength $macros] macros, the tile has 13"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      incr open_supplies
      if { $open_supplies <= 5 } {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_supplies > 5 } {
  lappend findings "[expr {$open_supplies - 5}] more supply pins unconnected"
}

# Standard cells are not on rows yet, so the grid is checked with the fixed
# cells (taps, SRAMs) alone; detail_place_post.tcl checks every cell.
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend findings "check_power_grid $net_name: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

foreach finding $findings {
  puts "GUARD: $finding"
}
if { $findings != {} } {
  utl::error FLW 951 "[llength $findings] guard findings after global placement"
}
utl::info FLW 952 "guards: constraints, macros and supplies clean"
