# ===========================================================================
# detail_place_pre.tcl  Lift the pin-edge density limits before legalizing
# ===========================================================================

# The partial blockages at the SRAM pin edges only steer global placement.
# The detailed placer treats them as full blockages, which would empty the
# strips where the hold buffers belong, so they are removed here.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
utl::info FLW 962 "$lifted partial blockages lifted for detailed placement"
