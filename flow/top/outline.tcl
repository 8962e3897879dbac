# ===========================================================================
# outline.tcl  Die and core areas of the top
# ===========================================================================

source $::env(VOC_ROOT)/flow/top/geometry.tcl

# The core stays four rows and twenty sites inside the die, which leaves
# room for the pins.
set core_inset 1.08
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset \
  [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

utl::info FLW 802 [format "tile %.3f x %.3f um, die %.3f x %.3f um (%.4f:1)" \
  $tile_width $tile_height $die_width $die_height [expr {$die_width / $die_height}]]
