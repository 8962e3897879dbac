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

# Every port is registered in the tile. A path runs from a tile register
# through the top to a register of the same or another tile: 150 ps from
# the clock to an output pin, 120 ps from an input pin to its register,
# and the top keeps the rest of the period less 30 ps of uncertainty.
set bus_inputs  [get_ports {rst_n rb_gnt rb_rx_valid rb_rx_tag[*] rb_rx_data[*] ctl_id[*]}]
set bus_outputs [get_ports {rb_req rb_level[*] rb_tx_valid rb_tx_tag[*] rb_tx_data[*] sts_busy}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# In the flow both test pins are left free, so that shift paths get hold
# repair. Sign-off holds them constant in each mode (case analysis above),
# so no sign-off mode times a path from them; the flow gives them no
# outside delay, which keeps them timed within one period without charging
# the func scan budget to every clock-gate SE and reset path.
set test_inputs [get_ports {scan_en scan_mode}]

if {$sdc_mode eq "shift"} {
  # 5 ns at the top's ports and 1 ns for the top's wires
  set input_budget  6000
  set output_budget 6000
  set scan_budget   6000
} else {
  set input_budget  867.25
  set output_budget 837.25
  # 200 ps at the top's ports and 400 ps for the top's wires
  set scan_budget   600
}

set core_edge [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max $input_budget  $bus_inputs
set_input_delay  {*}$core_edge -min 0              $bus_inputs
set_output_delay {*}$core_edge -max $output_budget $bus_outputs
set_output_delay {*}$core_edge -min 0              $bus_outputs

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
