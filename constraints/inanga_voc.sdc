# ===========================================================================
# inanga_voc.sdc  Inanga-VOC top constraints by mode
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
  error "inanga_voc.sdc: unknown mode $sdc_mode"
}

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period 10000.0
  set hclk_period 10000.0
} else {
  set core_period 1017.25
  set hclk_period 2500.0
}

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name hclk     -period $hclk_period [get_ports hclk]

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

# ---------------------------------------------------------------------------
# Test mode pins
# ---------------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional operation holds the scan enable low, so every scan flop
  # captures its D input.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in operation, so resets and SRAM enables are live.
  set_case_analysis 0 [get_ports scan_mode]
}

if {$sdc_mode eq "shift"} {
  # The tester holds scan_en high for the whole shift, so only the chains
  # (Q to SI) are timed at the shift clock.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode is constant during test. It holds every reset inactive and
  # the SRAM enables low.
  set_case_analysis 1 [get_ports scan_mode]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 20 [get_ports feat_tready]

# The audio DSP's 5 fF applies in operation; in shift the tester's 10 fF
# does, as on every other port.
if {$sdc_mode ne "shift"} {
  set_load 5 [get_ports {pcm_tdata[*] pcm_tvalid}]
}

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

set feat_inputs  [get_ports {feat_tdata[*] feat_tvalid feat_tlast}]
set feat_outputs [get_ports feat_tready]
set pcm_inputs   [get_ports pcm_tready]
set pcm_outputs  [get_ports {pcm_tdata[*] pcm_tvalid}]
set ahb_inputs   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# chains 0 to 70 run on clk, chain 71 on hclk
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 71} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set hclk_scan_inputs  [get_ports {scan_in[71]}]
set hclk_scan_outputs [get_ports {scan_out[71]}]

# In the flow both test pins are left free, so that shift paths get hold
# repair. Sign-off holds them constant in each mode, so no sign-off mode
# times a path from them; the flow gives them no outside delay, which keeps
# them timed within one period without charging the scan budget to every
# clock-gate SE and reset path.
set test_inputs [get_ports {scan_en scan_mode}]

set core_edge [at_mean_arrival core_clk]
set hclk_edge [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set feat_budget 5000
  set pcm_budget  5000
  set scan_budget 5000
} else {
  set feat_budget 550
  set pcm_budget  400
  # The tester neither drives nor strobes the chains in operation, but SI
  # and the chain outputs are still timed. 200 ps here leaves 400 ps for
  # the top's wires within the tile's 600 ps scan budget.
  set scan_budget 200
}

set_input_delay  {*}$core_edge -max $feat_budget $feat_inputs
set_input_delay  {*}$core_edge -min 0            $feat_inputs
set_output_delay {*}$core_edge -max $feat_budget $feat_outputs
set_output_delay {*}$core_edge -min 0            $feat_outputs

set_input_delay  {*}$core_edge -max $pcm_budget $pcm_inputs
set_input_delay  {*}$core_edge -min 0           $pcm_inputs
set_output_delay {*}$core_edge -max $pcm_budget $pcm_outputs
set_output_delay {*}$core_edge -min 0           $pcm_outputs

set_input_delay  {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0            $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0            $core_scan_outputs

if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_edge -max 0 $test_inputs
  set_input_delay {*}$core_edge -min 0 $test_inputs
}

# ---------------------------------------------------------------------------
# hclk interfaces
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set ahb_budget 5000
} else {
  set ahb_budget 1100
}

# The fabric releases hresetn on an hclk edge, so it carries the AHB budget.
set_input_delay  {*}$hclk_edge -max $ahb_budget [concat $ahb_inputs [get_ports hresetn]]
set_input_delay  {*}$hclk_edge -min 0           [concat $ahb_inputs [get_ports hresetn]]
set_output_delay {*}$hclk_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_edge -min 0           $ahb_outputs

set_input_delay  {*}$hclk_edge -max $scan_budget $hclk_scan_inputs
set_input_delay  {*}$hclk_edge -min 0            $hclk_scan_inputs
set_output_delay {*}$hclk_edge -max $scan_budget $hclk_scan_outputs
set_output_delay {*}$hclk_edge -min 0            $hclk_scan_outputs

# ---------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ---------------------------------------------------------------------------

# core_clk and hclk are asynchronous. Every path between them ends in a
# two-stage synchronizer or in FIFO words that a synchronized pointer
# qualifies, so only its delay is bounded, to 1 ns against the faster
# clock, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# rst_n is asynchronous and reaches only the first stage of its
# synchronizer, so its delay is bounded and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
