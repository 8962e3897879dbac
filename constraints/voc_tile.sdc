# ===========================================================================
# voc_tile.sdc  Vocoder tile constraints by mode
# ===========================================================================

# Times in ps, capacitances in fF (ASAP7 Liberty units). The mode comes
# from SIGNOFF_MODE at sign-off and from VOC_SDC_MODE in the flow.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(VOC_SDC_MODE)]} {
  set sdc_mode $::env(VOC_SDC_MODE)
} else {
  set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
  error "voc_tile.sdc: unknown mode $sdc_mode"
}

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 1017.25
}

create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------------------
# Test mode pins
# ---------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional operation holds the scan enable low, so every scan flop
  # captures its D input.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in operation, so the reset and SRAM enables are live.
  set_case_analysis 0 [get_ports scan_mode]
}

if {$sdc_mode eq "shift"} {
  # The tester holds scan_en high for the whole shift, so only the chains
  # (Q to SI) are timed at the shift clock.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode is constant during test. It holds the reset inactive and the
  # SRAM enables low.
  set_case_analysis 1 [get_ports scan_mode]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Timing views are written without the driver, because write_timing_model
# would count it into every arc.
if {![info exists ::env(VOC_SDC_VIEWS)] || !$::env(VOC_SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Result bus and scheduler ports
# ---------------------------------------------------------------------------

# Every port is registered in the tile, and each share below is net of
# the 30 ps of setup uncertainty. The request to grant loop runs from a
# tile register through the arbiter back to the same tile in one period,
# so rb_req gets 120 ps from the clock to its pin and rb_gnt 150 ps from
# its pin to its register, 270 ps in all as before. The other outputs get
# 150 ps. The other inputs leave the top's centre, reset and id registers
# at most about 200 ps of the top's time away, so the tile gets 220 ps.
#
# Every bus input is launched by a register of the top or of a tile on the
# same clock edge and reaches the tile through the spine, so it cannot
# change earlier than 25 ps after the mean arrival (clock to output of a
# flop at FF and the shortest spine wire). With a minimum of 0, the 5%
# derates on about 330 ps of tree that an input register shares with no
# reference register left no window between hold at FF and setup at SS
# (tile runs 6 to 8). The top's own timing of the tile views and flat
# timing check the 25 ps.
set bus_inputs  [get_ports {rst_n rb_rx_valid rb_rx_tag[*] rb_rx_data[*] ctl_id[*]}]
set bus_outputs [get_ports {rb_level[*] rb_tx_valid rb_tx_tag[*] rb_tx_data[*] sts_busy}]
set loop_input  [get_ports rb_gnt]
set loop_output [get_ports rb_req]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# In the flow both test pins are left free, so that shift paths get hold
# repair. Sign-off holds them constant in each mode (case analysis above),
# so no sign-off mode times a path from them; the flow gives them no
# outside delay, which keeps them timed within one period without charging
# the func scan budget to every clock-gate SE and reset path.
set test_inputs [get_ports {scan_en scan_mode}]

set input_min 25

if {$sdc_mode eq "shift"} {
  # 5 ns at the top's ports and 1 ns for the top's wires
  set input_budget  6000
  set output_budget 6000
  set loop_input_budget  6000
  set loop_output_budget 6000
  set scan_budget   6000
} else {
  set input_budget  767.25
  set output_budget 837.25
  set loop_input_budget  837.25
  set loop_output_budget 867.25
  # 200 ps at the top's ports and 400 ps for the top's wires
  set scan_budget   600
}

set core_edge [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max $input_budget  $bus_inputs
set_input_delay  {*}$core_edge -min $input_min     $bus_inputs
set_output_delay {*}$core_edge -max $output_budget $bus_outputs
set_output_delay {*}$core_edge -min 0              $bus_outputs

set_input_delay  {*}$core_edge -max $loop_input_budget  $loop_input
set_input_delay  {*}$core_edge -min $input_min          $loop_input
set_output_delay {*}$core_edge -max $loop_output_budget $loop_output
set_output_delay {*}$core_edge -min 0                   $loop_output

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

set_input_delay  {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay  {*}$core_edge -min 0            $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0            $scan_outputs

if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_edge -max 0 $test_inputs
  set_input_delay {*}$core_edge -min 0 $test_inputs
}
