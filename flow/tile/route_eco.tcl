# ===========================================================================
# route_eco.tcl  Timing repair on the routed tile, as a scripted stage
# ===========================================================================

# Runs through the flow's 'run' target between detailed routing and fill:
# it reads 5_2_route.odb, extracts the routed wires, repairs the slew, hold
# and setup misses that remain at the slow and fast corners against the port
# budgets of the routed tree, legalizes only the new and resized cells,
# reroutes the nets whose pins changed or moved, and writes 5_2_route.odb
# again (the Makefile keeps the router's own result as 5_2_route_pre_eco.odb).
# Fill, the final report and the GDS then run as usual.
#
# The SRAMs, the clock tree, the taps and every unchanged cell stay where
# they are: cells are LOCKED around detailed placement and PLACED again
# after it.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if { ![file exists $results/5_2_route_pre_eco.odb] } {
  utl::error FLW 980 "no 5_2_route_pre_eco.odb: the Makefile copies the router's result there first"
}
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Port budgets count from the routed tree's mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

proc extract_routed { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) route_eco.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_routed

utl::info FLW 981 "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Snapshot of every instance (master and location) and of each net's pins,
# to find afterwards what changed.
proc snapshot { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [snapshot $block]

# The global router follows the nets that the repair changes.
global_route -start_incremental

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Clock slew: sign-off of tile run 9 found 94 register clock pins over
# 60 ps at TT (worst 126 ps at the port registers, 141 ps at SRAM clock
# pins at SS), each behind a branch buffer that drives a long wire. The
# buffer that drives such a pin is sized up to the strongest buffer, which
# lowers both the slew and the branch's delay a little; the tree is not
# otherwise changed. The bar is 65 ps at SS, a little above TT's 60.
set strongest BUFx24_ASAP7_75t_L
set clock_pins [get_pins -quiet [all_registers -clock_pins]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend clock_pins [get_pins -quiet [$inst getName]/clk]
  }
}
set upsized {}
foreach pin $clock_pins {
  if { [get_property $pin slew_max] <= 65.0 } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net == {} } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if { [string match BUF* $master] && $master != $strongest } {
      dict set upsized [get_full_name $cell] $master
    }
  }
}
dict for {name master} $upsized {
  replace_cell [get_cells $name] $strongest
}
utl::info FLW 988 "[dict size $upsized] clock buffers sized up to $strongest for clock pin slew"

# Data slew: sign-off of tile run 9 found 80 data pins over the 320 ps
# limit at SS (u_mac and u_reader inputs behind long routed wires), which
# the repairs before routing had judged on estimated wires. The flow's own
# extraction found only 9 of them there, so the repair aims 25% under the
# limit.
repair_design -slew_margin 25 -cap_margin 10 -verbose

# Margins over the flow's (12 and 0 ps): on tile run 11 the stage left
# setup -3.4 ps at rb_gnt and hold -10.2 ps at FF in sign-off, as the
# rerouted wires differ from the ones it repaired on.
set ::env(HOLD_SLACK_MARGIN)  20
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -hold

# The repair leaves a few hold endpoints in every round (RSZ-0064), such
# as the grant register behind rb_gnt. Each such endpoint gets a delay
# buffer of its own in front of its pin, as long as its setup slack can
# take one (a buffer costs about twice as much at SS as it gives at FF, so
# the setup slack must exceed twice the hold miss and 5 ps); an endpoint
# without that room is reported and left.
set hold_cell BUFx2_ASAP7_75t_R
set added 0
for { set round 1 } { $round <= 4 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  if { $pins == {} } {
    break
  }
  set round_added 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if { $setup < 5.0 - 2.0 * $hold } {
      utl::warn FLW 986 [format "hold at %s left: setup slack %.1f ps" $name $setup]
      continue
    }
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
                      [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr added
    incr round_added
  }
  if { $round_added == 0 } {
    break
  }
}
utl::info FLW 987 "$added delay buffers on hold endpoints that the repair left"

repair_timing_helper -setup

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, and the router takes
# them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if { [$block findInst $name] == "NULL" } {
    utl::info FLW 982 "removed by repair: $name"
  }
}
# With TILE_ECO_REROUTE_ALL=1 every signal and clock net loses its wires
# and keeps its guides, and the router takes the whole tile again: on tile
# run 10 the reroute of the touched nets alone reported 1,220,917
# violations at 60% of its first pass.
if { [info exists ::env(TILE_ECO_REROUTE_ALL)] && $::env(TILE_ECO_REROUTE_ALL) == 1 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
utl::info FLW 983 "[expr {[dict size [snapshot $block]] - [dict size $before]}] cells added, [dict size $touched] nets touched, $destroyed wires removed"

# ---------------------------------------------------------------------------
# Reroute
# ---------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 984 "nets left unrouted after the ECO's detailed routing"
}

# The database is written before extraction, which orders every wire and
# drops the router's patches: written after it on tile run 11, the GDS
# lacked four M2 shapes of the database (sign-off lvs, gds/wires).
orfs_write_db $results/5_2_route.odb

extract_routed
utl::info FLW 985 "after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
