# ===========================================================================
# regions.tcl  Unit regions and the ECO room around the spine
# ===========================================================================

source $::env(VOC_ROOT)/flow/top/geometry.tcl

set block [ord::get_db_block]
lassign $::env(TOP_TILE_HALO) halo_x halo_y
set core   [$block getCoreArea]
set ::core_lx [expr {[$core xMin] / double($dbu)}]
set ::core_ly [expr {[$core yMin] / double($dbu)}]
set ::dbu $dbu
set core_lx $::core_lx
set core_ly $::core_ly
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# free bands between the tiles' halos
set spine_ly  [expr {$south_y + $tile_height + $halo_y}]
set spine_uy  [expr {$north_y - $halo_y}]
set north_ly  [expr {$north_y + $tile_height + $halo_y}]
set west_ux   [expr {[lindex $column_x 0] - $halo_x}]
set east_lx   [expr {[lindex $column_x 3] + $tile_width + $halo_x}]
set middle_lx [expr {[lindex $column_x 1] + $tile_width + $halo_x}]
set middle_ux [expr {[lindex $column_x 2] - $halo_x}]

# Box {lx ly ux uy} (um) shrunk onto the sites and rows of the core, in
# database units, so that legal places inside it stay inside it
proc on_sites { box } {
  global core_lx core_ly dbu
  set site 0.054
  set row  0.27
  lassign $box lx ly ux uy
  set lx [expr {$core_lx + ceil(($lx - $core_lx) / $site - 1e-6) * $site}]
  set ux [expr {$core_lx + floor(($ux - $core_lx) / $site + 1e-6) * $site}]
  set ly [expr {$core_ly + ceil(($ly - $core_ly) / $row - 1e-6) * $row}]
  set uy [expr {$core_ly + floor(($uy - $core_ly) / $row + 1e-6) * $row}]
  return [list [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
}

# Inclusive region named name over boxes {lx ly ux uy} (um), holding
# every instance whose name starts with prefix/
proc unit_region { block name prefix boxes } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[on_sites $box]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match "${prefix}/*" [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW 841 "region $name: no instance under $prefix"
  }
  utl::info FLW 842 "region $name: $members instances"
}

# ---------------------------------------------------------------------------
# Result bus centre
# ---------------------------------------------------------------------------

# Every region is one rectangle clear of the tiles, because the global
# placer spreads a region's cells over the bounding box of its boxes and
# does not count the tiles inside it.

# Arbiter, centre register and level registers in the spine at the middle
# channel, where the request and grant wires of all eight tiles meet.
unit_region $block centre u_bus_centre [list \
  [list [expr {$middle_x - 120.0}] $spine_ly [expr {$middle_x + 120.0}] $spine_uy]]

# The core reset's synchronizer joins the centre. Beside the rst_n port on
# the south edge it had a clock tap of its own, fed down the middle
# channel, and its first stage, a port register, came 52.9 to 58.7 ps
# after the mean register arrival (sign-off of top run 11).
set centre_group [$block findGroup centre]
foreach inst [$block getInsts] {
  if { [string match u_sync_rst_n/* [$inst getName]] } {
    $centre_group addInst $inst
  }
}

# Each column's OR stage (tile c with tile c + 4) stands between the two
# tiles' transmit pins, which face each other across the spine, so that
# one beat instead of two runs from an outer column to the centre. A gate
# of the stage reads transmit pins of those two tiles and of no other.
set tiles_read {}
foreach tile {0 1 2 3 4 5 6 7} {
  foreach iterm [[$block findInst u_tile$tile] getITerms] {
    if { ![string match rb_tx_* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set name [[$sink getInst] getName]
      if { [$sink isInputSignal] && [string match u_bus_centre/* $name] } {
        dict set tiles_read $name $tile 1
      }
    }
  }
}

proc tile_tx_span { block tile } {
  set xs {}
  foreach iterm [[$block findInst $tile] getITerms] {
    if { [string match rb_tx_* [[$iterm getMTerm] getName]] } {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

foreach column {0 1 2 3} {
  set pair [list $column [expr {$column + 4}]]
  set stage {}
  dict for {name tiles} $tiles_read {
    if { [lsort -integer [dict keys $tiles]] == $pair } {
      lappend stage [$block findInst $name]
    }
  }
  if { [llength $stage] == 0 } {
    utl::error FLW 844 "column $column: no gate reads the transmit pins of tiles $pair alone"
  }
  lassign [tile_tx_span $block u_tile$column] lx ux
  set lx [expr {$lx / double($dbu) - 4.0}]
  set ux [expr {$ux / double($dbu) + 4.0}]

  # The legalizer gives a site to one region only, so a column inside the
  # centre's region keeps its gates there.
  if { $ux > $middle_x - 120.0 && $lx < $middle_x + 120.0 } {
    utl::info FLW 846 "column $column OR stage: [llength $stage] gates stay in the centre region"
    continue
  }
  set region [odb::dbRegion_create $block column_or_$column]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[on_sites [list $lx $spine_ly $ux $spine_uy]]
  set group [odb::dbGroup_create $region column_or_$column]
  foreach inst $stage {
    if { [$inst getGroup] != "NULL" } {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
  utl::info FLW 845 [format "column %d OR stage: %d gates in x %.1f to %.1f um" \
    $column [llength $stage] $lx $ux]
}

# The ECO's arbiter cells go in the middle channel just south of the
# spine, so the room stays free of cells until then. It leaves out the
# taps at both ends of the channel's rows, which the ECO's cells need.
set tap_width [expr {[[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / double($dbu)}]
set eco_box [on_sites [list [expr {$middle_lx + 2 * $tap_width}] [expr {$spine_ly - 16.0}] \
  [expr {$middle_ux - 2 * $tap_width}] [expr {$spine_ly - 1.0}]]]
set eco_room [odb::dbBlockage_create $block {*}$eco_box]
lassign $eco_box lx ly ux uy
utl::info FLW 843 [format "ECO room %.2f x %.2f um at (%.2f, %.2f)" \
  [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}] \
  [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]

# ---------------------------------------------------------------------------
# AHB-Lite slave
# ---------------------------------------------------------------------------

# north margin above the middle channel, under the AHB pins
unit_region $block ahb u_ahb_slave [list \
  [list [expr {$middle_x - 60.0}] $north_ly [expr {$middle_x + 60.0}] $core_uy]]

# ---------------------------------------------------------------------------
# Core registers, scheduler and sampler
# ---------------------------------------------------------------------------

# Left to the placer, these units filled the spine and the middle channel,
# where 852 nets crossed one cut beside the centre (top run 6). They sit
# in the north margin instead: the core registers east of the AHB slave,
# with which they share 464 nets, the scheduler west of it, and the
# sampler west of the scheduler, above the channel that brings the
# broadcast beat up from the spine. With the scheduler at the west end of
# the spine instead, its nets to the core registers and the sampler took
# the spine's horizontal tracks, and global routing kept 7,319 gcell edges
# of overflow after 20 rounds (top run 12).
unit_region $block core_registers u_core_registers [list \
  [list [expr {$middle_x + 60.0}] $north_ly [expr {$middle_x + 220.0}] $core_uy]]
unit_region $block scheduler u_scheduler [list \
  [list [expr {$middle_x - 220.0}] $north_ly [expr {$middle_x - 60.0}] $core_uy]]
unit_region $block sampler u_sampler [list \
  [list [expr {$middle_x - 400.0}] $north_ly [expr {$middle_x - 220.0}] $core_uy]]

# ---------------------------------------------------------------------------
# Frame buffer and PCM unfolder
# ---------------------------------------------------------------------------

# west margin beside the spine, next to the feature pins; 220 um of it
# hold the frame buffer at about half density
unit_region $block frames u_frame_buffer [list \
  [list $core_lx [expr {$spine_y - 110.0}] $west_ux [expr {$spine_y + 110.0}]]]

# east margin at the spine, next to the PCM pins
unit_region $block pcm u_pcm_unfolder [list \
  [list $east_lx [expr {$spine_y - 60.0}] $core_ux [expr {$spine_y + 60.0}]]]
