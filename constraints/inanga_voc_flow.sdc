# ===========================================================================
# inanga_voc_flow.sdc  Top flow constraints with the arbiter reserve
# ===========================================================================

# The flow times the func clocks with the scan pins free, then holds the
# request to grant loop to a tighter bound than sign-off does.
set ::env(VOC_SDC_MODE) flow
source $::env(VOC_ROOT)/constraints/inanga_voc.sdc

# ---------------------------------------------------------------------------
# Arbiter loop reserve
# ---------------------------------------------------------------------------

# Extra request to grant delay of the ECO arbiter at SS (303.4 ps against
# 205.4 ps for the base arbiter, scripts/eco_arbiter_delay.sh). The base
# loop keeps that plus 30 ps as setup slack.
set eco_extra 98.0
set reserve   [expr {$eco_extra + 30.0}]

# Flow only: every request to every grant (64 pairs) is held to the period
# less the reserve, so the ECO's arbiter fits without moving the tiles.
set_max_delay [expr {$core_period - $reserve}] \
  -through [get_pins u_tile*/rb_req] \
  -to [get_pins u_tile*/rb_gnt]

# Flow only: the ECO's level rule feeds the registered rb_level into the
# arbiter, so the level registers sit beside it and the level must reach
# them over no more than a request's wire leg. The top's share of the loop
# is the period less 150 ps in the sending tile, 120 ps in the receiving
# tile and 30 ps of uncertainty. Less the reserve and the base arbiter,
# the two wire legs split the rest.
set arbiter_delay 205.4
set loop_share    [expr {$core_period - 30.0 - 150.0 - 120.0}]
set wire_leg      [expr {($loop_share - $reserve - $arbiter_delay) / 2.0}]
set_max_delay [expr {150.0 + $wire_leg + 30.0}] \
  -through [get_pins {u_tile*/rb_level[*]}]

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------

# Flow only: scan_en and scan_mode are constant in both sign-off modes.
# scan_en changes only between shift cycles, when the tester gives it the
# scan budget of 5 ns, and scan_mode only between modes. scan_en reaches
# every scan flop of the top, across the die, and scan_mode the hclk side's
# reset, which the core clock's mean arrival would otherwise start 700 ps
# late. Their paths keep the shift mode's inside budget, not the period.
set_max_delay [expr {10000.0 - 5000.0 - 30.0}] -from [get_ports {scan_en scan_mode}]
