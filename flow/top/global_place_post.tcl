# ===========================================================================
# global_place_post.tcl  Spare gates and scan chains after global placement
# ===========================================================================

source $::env(VOC_ROOT)/flow/top/spares.tcl
source $::env(VOC_ROOT)/flow/top/scan_stitch.tcl
