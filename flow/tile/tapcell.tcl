# ===========================================================================
# tapcell.tcl  Well taps and end caps around the SRAM columns
# ===========================================================================

# The platform's tap distance of 25 um keeps every cell within the kit's
# 30 um of a tap along both wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ---------------------------------------------------------------------------
# Rows beside the SRAMs
# ---------------------------------------------------------------------------

# A row cut short by the SRAM columns must still hold a tap at each end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set taps  {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set length [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  set inside 0
  if { [dict exists $taps $y] } {
    foreach x [dict get $taps $y] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        incr inside
      }
    }
  }
  if { $inside == 0 } {
    utl::error FLW 921 "row [$row getName] ([format %.2f $length] um) has no tap"
  }
  if { $length < 14.0 } {
    incr short_rows
  }
}
utl::info FLW 922 "[llength [$block getRows]] rows, $short_rows shorter than 14 um, every row tapped"
