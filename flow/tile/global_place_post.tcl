# ===========================================================================
# global_place_post.tcl  Scan chains and flow guards after global placement
# ===========================================================================

source $::env(TILE_FLOW)/scan_stitch.tcl
source $::env(TILE_FLOW)/guards.tcl
