# ===========================================================================
# taps.tcl  Well taps in the margins, spine and channels
# ===========================================================================

# The stock tapcell script drops rows shorter than its tap rule allows, and
# the top's 10 um channels are all such rows. Every row here gets a tap at
# each end and one at least every 40 um, so no cell lies more than 20 um
# from a tap along either well (the kit allows 30 um).
lassign $::env(TOP_TILE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$master getWidth]
set spacing   [expr {40.0 * $dbu}]

set count 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set last    [expr {$row_end - $tap_width}]

  set positions [list $row_x]
  set x $row_x
  while { $last - $x > $spacing } {
    set x [expr {$x + int($spacing / $site_width) * $site_width}]
    lappend positions $x
  }
  if { $last > $row_x } {
    lappend positions $last
  }

  foreach x $positions {
    set inst [odb::dbInst_create $block $master "TAP_top_$count"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    incr count
  }
}

utl::info FLW 821 "$count taps in [llength [$block getRows]] rows"
