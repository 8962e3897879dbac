# ===========================================================================
# detail_place_post.tcl  Supply check once every cell is on a row
# ===========================================================================

global_connect
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    utl::error FLW 961 "check_power_grid $net_name after detailed placement: $message"
  }
}
