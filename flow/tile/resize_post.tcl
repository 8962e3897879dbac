# ===========================================================================
# resize_post.tcl  Setup repair at placement
# ===========================================================================

# The stock flow repairs setup only after the clock tree. Repairing here,
# with ideal clocks and the same margins, lets the placed database be judged
# on its slack, and leaves the post-CTS repair only the tree's share.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
