# ===========================================================================
# global_place_post.tcl  Port buffers, spares and scan after global placement
# ===========================================================================

source $::env(VOC_ROOT)/flow/top/port_buffers.tcl
source $::env(VOC_ROOT)/flow/top/spares.tcl
source $::env(VOC_ROOT)/flow/top/scan_stitch.tcl
