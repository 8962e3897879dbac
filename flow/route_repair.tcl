# ===========================================================================
# route_repair.tcl  Repair round on a routed database with sign-off's parasitics
# ===========================================================================

# A scripted ECO stage for the tile and the top, run through the flow's
# 'run' target after a sign-off run of the routed database (make
# tile-repair, make top-repair). It reads REPAIR_IN (a routed database in
# RESULTS_DIR, no fill), the SDC, and the parasitics that sign-off extracted
# from that layout in the run whose folder is REPAIR_SIGNOFF_DIR
# (parasitics/SS.spef at the slow corner, FF.spef at the fast one), so that
# it repairs what sign-off measures rather than the flow's own extraction
# (on tile run 11 the flow's extraction read setup -42.5 ps where sign-off
# read -4.1 ps).
#
# It then
#  1. splits each register clock leaf with a pin over REPAIR_CLOCK_SLEW_PS
#     at TT in sign-off into two halves, each behind a REPAIR_CLOCK_BUFFER
#     at the centre of its sinks;
#  2. brings the register clock arrivals at SS within REPAIR_SKEW_SPREAD_PS,
#     where set, by taking out delay buffers ahead of late branches and
#     feeding late leaves behind a long wire from a buffer of their own;
#  3. moves the port register that sign-off finds furthest outside its
#     window after the mean arrival one level up its tree, or puts a delay
#     buffer in front of it if it arrives that far before;
#  4. puts delay buffers in front of the clock leaves below the taps named
#     REPAIR_TAP_PREFIX whose registers capture a setup miss (the top);
#  5. gives each sign-off slew pin behind a wire across a row of tiles a
#     repeater in a bay of that row (REPAIR_BAY_BUFFER, the top), and
#     reroutes the nets of setup paths within the margin and of slew pins
#     that run far on the lowest layers (REPAIR_LOW_LAYER_UM, the top);
#  6. repairs slew and capacitance (repair_design, where
#     REPAIR_SLEW_MARGIN is set), hold, then setup, and
#     puts a delay buffer in front of each hold endpoint that the repair
#     leaves, where its setup slack allows;
#  7. legalizes only the new, resized and moved cells, removes the wires of
#     every net whose pins changed or moved, and routes those nets again,
#     leaving every other wire as it was (REPAIR_STOP_BEFORE_ROUTE=1 ends
#     the round after legalization, for judging it there);
#  8. writes REPAIR_OUT in RESULTS_DIR, before any extraction (extraction
#     orders the wires and drops the router's patches).
#
# The SRAMs, the tiles, the taps and every unchanged cell stay where they
# are: cells are LOCKED around detailed placement and PLACED again after it.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
foreach var {REPAIR_IN REPAIR_IN_SDC REPAIR_OUT REPAIR_SDC REPAIR_SIGNOFF_DIR} {
  if { ![info exists ::env($var)] || $::env($var) == "" } {
    utl::error FLW 990 "route_repair.tcl needs $var"
  }
}
set spef_dir $::env(REPAIR_SIGNOFF_DIR)/parasitics
foreach corner {SS FF} {
  if { ![file exists $spef_dir/$corner.spef] } {
    utl::error FLW 991 "no sign-off parasitics $spef_dir/$corner.spef: run sign-off on the routed database first"
  }
}
load_design $::env(REPAIR_IN) $::env(REPAIR_IN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The parasitics come first: the SDC's port budgets count from the register
# whose clock arrives nearest the mean, which it finds when it is read (read
# before the parasitics on tile run 11, it took a register 31 ps after the
# mean, and setup at rb_gnt read -40.5 ps where sign-off read -4.1 ps).
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

proc report_state { when } {
  utl::info FLW 992 "$when:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before the repair, on sign-off's parasitics"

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

proc to_um { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Centre of a list of {iterm x y}, in database units
proc centre { points } {
  set sx 0
  set sy 0
  foreach p $points {
    set sx [expr {$sx + [lindex $p 1]}]
    set sy [expr {$sy + [lindex $p 2]}]
  }
  return [list [expr {round($sx / double([llength $points]))}] [expr {round($sy / double([llength $points]))}]]
}

# Nets whose pins change without a cell of theirs moving
set rewired [dict create]

# ---------------------------------------------------------------------------
# 1. Clock leaves with slow pins
# ---------------------------------------------------------------------------

set clock_bar    [expr {[env_var_exists_and_non_empty REPAIR_CLOCK_SLEW_PS] ? $::env(REPAIR_CLOCK_SLEW_PS) : 1e9}]
set clock_buffer [expr {[env_var_exists_and_non_empty REPAIR_CLOCK_BUFFER] ? $::env(REPAIR_CLOCK_BUFFER) : "BUFx12f_ASAP7_75t_L"}]
set clock_master [[ord::get_db] findMaster $clock_buffer]
set slow_nets [dict create]
# The register clock pins over the bar, from sign-off's own timing table
# (REPAIR_SIGNOFF_DIR/timing/func/TT/sta.tsv, 'register' rows: pin, then rise and
# fall slew in ns in the last two columns), so that the pins are the ones
# that sign-off judges at its corner.
proc signoff_rows { file kind } {
  if { ![file exists $file] } {
    utl::error FLW 999 "no sign-off timing table $file"
  }
  set rows {}
  set in [open $file]
  while { [gets $in line] >= 0 } {
    set fields [split $line "\t"]
    if { [lindex $fields 0] == $kind } {
      lappend rows $fields
    }
  }
  close $in
  return $rows
}
# First index from start at which neither the instance prefix_N nor the
# net net_prefix_N exists, so that a later round adds its own names
proc free_index { block prefix net_prefix start } {
  set index $start
  while { [$block findInst ${prefix}_$index] != "NULL" || [$block findNet ${net_prefix}_$index] != "NULL" } {
    incr index
  }
  return $index
}

foreach row [signoff_rows $::env(REPAIR_SIGNOFF_DIR)/timing/func/TT/sta.tsv register] {
  set slew [expr {1000.0 * max([lindex $row end-1], [lindex $row end])}]
  if { $slew <= $clock_bar } {
    continue
  }
  set pin [get_pins -quiet [lindex $row 1]]
  set net [get_nets -quiet -of_objects $pin]
  if { $net != {} } {
    dict set slow_nets [get_full_name $net] [sta::sta_to_db_net $net]
  }
}
utl::info FLW 978 "[dict size $slow_nets] clock nets with pins over $clock_bar ps at TT"
set split 0
dict for {net_name net} $slow_nets {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 4 } {
    utl::warn FLW 993 "clock net $net_name left: no buffer driver or under four sinks"
    continue
  }
  # Halves along the longer side of the sinks' box
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first  [lrange $points 0 [expr {$half - 1}]]
  set second [lrange $points $half end]
  set input_net [[$driver findITerm A] getNet]
  set split [free_index $block repair_clock_split repair_clock_split_net $split]
  set clone [odb::dbInst_create $block $clock_master "repair_clock_split_$split"]
  set clone_net [odb::dbNet_create $block "repair_clock_split_net_$split"]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect $input_net
  [$clone findITerm Y] connect $clone_net
  foreach p $second {
    set iterm [lindex $p 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation {*}[centre $second]
  $clone setPlacementStatus PLACED
  set old_master [[$driver getMaster] getName]
  $driver swapMaster $clock_master
  $driver setLocation {*}[centre $first]
  utl::info FLW 994 "clock net $net_name: [llength $sinks] sinks split between [$driver getName] ($old_master -> $clock_buffer) and [$clone getName]"
  incr split
}

# registers below a clock cell, through buffers and gates
proc registers_below { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      set child [$sink getInst]
      set name [[$child getMaster] getName]
      if { [[$child getMaster] isBlock] } {
        continue
      }
      if { [string match BUF* $name] || [string match ICG* $name] } {
        lappend found {*}[registers_below $child]
      } elseif { [[$child getMaster] isSequential] } {
        lappend found [$child getName]
      }
    }
  }
  return $found
}
proc cell_delay { inst } {
  set in  [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  return [expr {$out - $in}]
}

# ---------------------------------------------------------------------------
# 2. Clock branches outside the skew window
# ---------------------------------------------------------------------------

# Where REPAIR_SKEW_SPREAD_PS is set, the register clock arrivals at SS on
# sign-off's parasitics are brought within that spread. The tree builder
# balanced the gated branches on placement estimates, and the delay
# buffers that it put ahead of some clock gates left their registers late
# once routed (tile run 11 after its repair rounds: 285 to 385 ps, the
# latest 300 registers all behind such buffers). A delay buffer whose
# registers all lie beyond the window's late edge is taken out, latest
# first, where its earliest register does not move ahead of the tile's
# earliest register.
if { [env_var_exists_and_non_empty REPAIR_SKEW_SPREAD_PS] } {
  set spread $::env(REPAIR_SKEW_SPREAD_PS)

  # clock arrival of each register at the slow corner, in ps
  set arrival [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential] } {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if { $value ne "" } {
      dict set arrival [$inst getName] $value
    }
  }

  set values [lsort -real [dict values $arrival]]
  set early [lindex $values 0]
  set late  [lindex $values end]
  utl::info FLW 960 [format "%d register clock arrivals %.1f to %.1f ps at SS, window %.1f ps" \
    [llength $values] $early $late $spread]

  # late branches: delay buffers taken out
  set candidates {}
  foreach inst [$block getInsts] {
    if { ![string match *delaybuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set below [registers_below $inst]
    if { $below == {} } {
      continue
    }
    set times [lmap name $below {dict get $arrival $name}]
    lappend candidates [list [tcl::mathfunc::max {*}$times] $inst $below [cell_delay $inst]]
  }
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate - inst below delay
    set times [lmap name $below {dict get $arrival $name}]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    if { $latest <= $early + $spread || $earliest - $delay < $early } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    dict set rewired [$input getName] $input
    foreach register $below {
      dict set arrival $register [expr {[dict get $arrival $register] - $delay}]
    }
    utl::info FLW 961 [format "%s taken out (%.1f ps): %d registers from %.1f-%.1f ps" \
      $name $delay [llength $below] $earliest $latest]
    incr removed
  }

  # Late leaves behind a long wire: a clock buffer whose registers all lie
  # beyond the window's late edge, and whose input arrives more than
  # REPAIR_SKEW_WIRE_PS after its driver's output, is fed by a new
  # REPAIR_CLOCK_BUFFER from its driver's own input net, placed at the
  # centre of such buffers of that driver (tile run 11: clkbuf_leaf_47 and
  # 48 at 380 ps, 62 ps of wire from clkbuf_4_13_0 at 40 um). The early
  # side is left alone: the SRAM and port branches arrive early by design.
  set wire_bar [expr {[env_var_exists_and_non_empty REPAIR_SKEW_WIRE_PS] ? $::env(REPAIR_SKEW_WIRE_PS) : 30.0}]
  set values [lsort -real [dict values $arrival]]
  set early [lindex $values 0]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] || [string match *delaybuf_* [$inst getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if { $input == "NULL" || [$input getSigType] ne "CLOCK" } {
      continue
    }
    set below [registers_below $inst]
    if { $below == {} } {
      continue
    }
    set times [lmap name $below {dict get $arrival $name}]
    if { [tcl::mathfunc::min {*}$times] <= $early + $spread } {
      continue
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set wire [expr {[get_property [get_pins [$inst getName]/A] arrival_max_rise] - \
                    [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
    if { $wire < $wire_bar } {
      continue
    }
    dict lappend groups [$driver getName] [list $inst $wire [llength $below] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set redriven 0
  set drive_index [free_index $block repair_skew_drive repair_skew_drive_net 0]
  dict for {driver_name leaves} $groups {
    set driver [$block findInst $driver_name]
    set upper [[$driver findITerm A] getNet]
    set points {}
    foreach leaf $leaves {
      lassign [[[lindex $leaf 0] findITerm A] getAvgXY] ok x y
      lappend points [list {} $x $y]
    }
    set drive [odb::dbInst_create $block $clock_master repair_skew_drive_$drive_index]
    set drive_net [odb::dbNet_create $block repair_skew_drive_net_$drive_index]
    $drive_net setSigType CLOCK
    [$drive findITerm A] connect $upper
    [$drive findITerm Y] connect $drive_net
    set old_net [[[lindex [lindex $leaves 0] 0] findITerm A] getNet]
    foreach leaf $leaves {
      lassign $leaf inst wire count first last
      set iterm [$inst findITerm A]
      $iterm disconnect
      $iterm connect $drive_net
      utl::info FLW 964 [format "%s (%d registers %.1f-%.1f ps, %.1f ps of wire from %s): fed by %s" \
        [$inst getName] $count $first $last $wire $driver_name [$drive getName]]
    }
    $drive setLocation {*}[centre $points]
    $drive setPlacementStatus PLACED
    dict set rewired [$upper getName] $upper
    dict set rewired [$old_net getName] $old_net
    incr redriven
    set drive_index [free_index $block repair_skew_drive repair_skew_drive_net $drive_index]
  }
  utl::info FLW 963 "$removed delay buffers taken out, $redriven late leaf groups fed by a buffer of their own"
}

# ---------------------------------------------------------------------------
# 3. Port registers outside the window
# ---------------------------------------------------------------------------

# Sign-off names the worst port register outside its window at each corner
# (REPAIR_SIGNOFF_DIR/report.json, clocks check, port_skew items). That
# register is moved up one level of its tree if late, or gets a delay
# buffer if early. Its own definition of a port register is left to it:
# on tile run 11 it judged 194, and registers of the same leaf that a
# trace through buffers finds at up to 55 ps from the mean were not among
# them.
set port_pins [dict create]
set in [open $::env(REPAIR_SIGNOFF_DIR)/report.json]
set report [read $in]
close $in
foreach {match pin_name arrival mean} [regexp -all -inline \
    {"port_skew/[a-z]+/SS/[^"]*",\s*"status":\s*"fail",\s*"text":\s*"[^,"]*, (\S+) at ([0-9.]+), mean ([0-9.]+);} $report] {
  dict set port_pins $pin_name [expr {1000.0 * ($arrival - $mean)}]
}
set moved_up 0
set delayed 0
set delay_index 0
dict for {pin_name offset} $port_pins {
  set pin [get_pins $pin_name]
  set name [get_full_name [get_cells -of_objects $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  if { $offset > 0 } {
    # Late: take the clock from the input of the leaf's driver
    set leaf [$iterm getNet]
    set driver ""
    foreach it [$leaf getITerms] {
      if { [$it isOutputSignal] } { set driver [$it getInst] }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      utl::warn FLW 996 [format "port register %s %.1f ps late, its leaf has no buffer driver: left" $name $offset]
      continue
    }
    set upper [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    dict set rewired [$leaf getName] $leaf
    dict set rewired [$upper getName] $upper
    utl::info FLW 997 [format "port register %s %.1f ps after the mean: clocked from %s" $name $offset [$upper getName]]
    incr moved_up
  } else {
    lassign [$iterm getAvgXY] ok x y
    set delay_index [free_index $block repair_port_delay repair_port_delay_net $delay_index]
    insert_buffer -buffer_cell $clock_buffer -load_pins $pin \
      -buffer_name repair_port_delay_$delay_index -net_name repair_port_delay_net_$delay_index \
      -location [list [to_um $x] [to_um $y]]
    utl::info FLW 998 [format "port register %s %.1f ps before the mean: delay buffer in front" $name [expr {-$offset}]]
    incr delayed
  }
}

# ---------------------------------------------------------------------------
# 4. Clock leaves that capture late paths (top)
# ---------------------------------------------------------------------------

# Where REPAIR_TAP_PREFIX is set (the top: register_clock_tap_), each clock
# buffer of the trees below the taps of that name that drives registers
# directly, and whose registers capture a setup miss on sign-off's
# parasitics, gets delay buffers (REPAIR_TAP_DELAY_CELL) in front of it,
# as many as the miss and REPAIR_SETUP_MARGIN need, counting
# REPAIR_TAP_STEP_PS a buffer, as long as
#  - the setup slack of every path that its registers launch stays above
#    the margin after REPAIR_TAP_STEP_MAX_PS a buffer, and
#  - its latest register stays no later than REPAIR_TAP_LATEST_PS (the
#    block's latest register where unset), so that the core clock's
#    spread does not grow.
# The flow's tree balanced the taps on placement estimates; on top run 17
# the frame buffer's leaf arrived 45 ps after the spine leaf that captures
# the beat (setup -31.5 ps at u_bus_centre/top_beat[17]). Hold on the
# paths into a delayed leaf is left to the hold repair below.
if { [env_var_exists_and_non_empty REPAIR_TAP_PREFIX] } {
  set tap_cell [expr {[env_var_exists_and_non_empty REPAIR_TAP_DELAY_CELL] ? \
    $::env(REPAIR_TAP_DELAY_CELL) : "BUFx4f_ASAP7_75t_L"}]
  set step     [expr {[env_var_exists_and_non_empty REPAIR_TAP_STEP_PS] ? $::env(REPAIR_TAP_STEP_PS) : 15.0}]
  set step_max [expr {[env_var_exists_and_non_empty REPAIR_TAP_STEP_MAX_PS] ? $::env(REPAIR_TAP_STEP_MAX_PS) : 18.0}]
  set margin   [expr {[env_var_exists_and_non_empty REPAIR_SETUP_MARGIN] ? $::env(REPAIR_SETUP_MARGIN) : 5.0}]
  # Hold at the delayed leaf's registers: each buffer may take
  # REPAIR_TAP_HOLD_STEP_PS of it (where set), down to REPAIR_HOLD_MARGIN.
  # The hold repair below sees a new buffer's wires only as estimates: on
  # the third round's first attempt a delay buffer in front of a spine
  # leaf took 21.7 ps at FF once routed and extracted, the repair had read
  # hold +6.5 ps, and sign-off read -0.2 ps at top_beat[12]/SI (a scan
  # hop from a register on the next leaf).
  set hold_step   [expr {[env_var_exists_and_non_empty REPAIR_TAP_HOLD_STEP_PS] ? $::env(REPAIR_TAP_HOLD_STEP_PS) : 0.0}]
  set hold_margin [expr {[env_var_exists_and_non_empty REPAIR_HOLD_MARGIN] ? $::env(REPAIR_HOLD_MARGIN) : 5.0}]
  set latest_all -1e9
  set register_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential] } {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if { $value ne "" && $value > $latest_all } {
      set latest_all $value
    }
  }
  if { [env_var_exists_and_non_empty REPAIR_TAP_LATEST_PS] } {
    set latest_all $::env(REPAIR_TAP_LATEST_PS)
  }
  set tap_index [free_index $block repair_tap_delay repair_tap_delay_net 0]
  set tapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match *$::env(REPAIR_TAP_PREFIX)* $name] || [string match *_delay_* $name] || \
         ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set leaf 0
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && \
           [[[$sink getInst] getMaster] isSequential] && ![string match ICG* [[[$sink getInst] getMaster] getName]] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      continue
    }
    set below [registers_below $inst]
    if { $below == {} } {
      continue
    }
    set capture 1e9
    set launch  1e9
    set latest  -1e9
    set hold    1e9
    foreach register $below {
      foreach iterm [[$block findInst $register] getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } {
          continue
        }
        set pin [get_pins -quiet "$register/[$mterm getName]"]
        if { $pin == {} } {
          continue
        }
        if { [$mterm getName] eq "CLK" } {
          set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
          continue
        }
        if { ![$iterm isOutputSignal] } {
          set slack [get_property $pin slack_min]
          if { $slack ne "" && $slack ne "INF" && $slack < 1e6 } {
            set hold [expr {min($hold, $slack)}]
          }
        }
        set slack [get_property $pin slack_max]
        if { $slack eq "" || $slack eq "INF" || $slack > 1e6 } {
          continue
        }
        if { [$iterm isOutputSignal] } {
          set launch [expr {min($launch, $slack)}]
        } else {
          set capture [expr {min($capture, $slack)}]
        }
      }
    }
    if { $capture >= $margin } {
      continue
    }
    set count [expr {int(ceil(($margin - $capture) / $step))}]
    while { $count > 0 && ($launch - $count * $step_max < $margin || \
                           $latest + $count * $step_max > $latest_all || \
                           ($hold_step > 0 && $hold - $count * $hold_step < $hold_margin)) } {
      incr count -1
    }
    if { $count == 0 } {
      utl::warn FLW 965 [format "leaf %s: capture setup %.1f ps, hold %.1f ps, launch %.1f ps, latest %.1f of %.1f ps: no delay fits" \
        $name $capture $hold $launch $latest $latest_all]
      continue
    }
    set tap_pin [get_pins $name/A]
    lassign [[$inst findITerm A] getAvgXY] ok x y
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $tap_cell -load_pins $tap_pin \
        -buffer_name repair_tap_delay_$tap_index -net_name repair_tap_delay_net_$tap_index \
        -location [list [to_um $x] [to_um $y]]
      [[$inst findITerm A] getNet] setSigType CLOCK
      set tap_index [free_index $block repair_tap_delay repair_tap_delay_net $tap_index]
    }
    utl::info FLW 966 [format "leaf %s (%d registers, latest %.1f ps): capture setup %.1f ps, hold %.1f ps, launch %.1f ps: %d delay buffers" \
      $name [llength $below] $latest $capture $hold $launch $count]
    incr tapped
  }
  utl::info FLW 967 "$tapped clock leaves delayed"
}

# ---------------------------------------------------------------------------
# 4b. Earliest clock leaves (top)
# ---------------------------------------------------------------------------

# Where REPAIR_EARLY_LIFT_PS is set (with REPAIR_TAP_PREFIX), each clock
# leaf of those trees whose earliest register arrives less than that many
# ps after the block's earliest register clock pin gets as many delay
# buffers (REPAIR_TAP_DELAY_CELL) in front of it as that shortfall needs at
# REPAIR_TAP_STEP_PS a buffer, under the limits of section 4 (the setup
# slack of the paths that its registers launch, and the latest arrival).
# The flat core skew is the tiles' latest register less the top's earliest;
# on the second repair round of top run 17 the top's earliest, the
# sampler's registers (sign-off's late arrival 481 ps, 33 ps before the
# top's next 300 registers), left it at 101.6 ps at SS, with the tiles'
# latest 24.7 ps after the top's latest.
if { [env_var_exists_and_non_empty REPAIR_EARLY_LIFT_PS] && [env_var_exists_and_non_empty REPAIR_TAP_PREFIX] } {
  set leaves {}
  set earliest_all 1e9
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match *$::env(REPAIR_TAP_PREFIX)* $name] || [string match *_delay_* $name] || \
         ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set registers {}
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      set master [[$sink getInst] getMaster]
      if { [$sink isInputSignal] && ![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] } {
        lappend registers [[$sink getInst] getName]
      }
    }
    if { $registers == {} } {
      continue
    }
    set earliest 1e9
    set latest  -1e9
    set launch   1e9
    set hold     1e9
    foreach register $registers {
      foreach iterm [[$block findInst $register] getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } {
          continue
        }
        set pin [get_pins -quiet "$register/[$mterm getName]"]
        if { $pin == {} } {
          continue
        }
        if { [$mterm getName] eq "CLK" } {
          set value [get_property $pin arrival_max_rise]
          set earliest [expr {min($earliest, $value)}]
          set latest   [expr {max($latest, $value)}]
          continue
        }
        if { [$iterm isOutputSignal] } {
          set slack [get_property $pin slack_max]
          if { $slack ne "" && $slack ne "INF" && $slack < 1e6 } {
            set launch [expr {min($launch, $slack)}]
          }
        } else {
          set slack [get_property $pin slack_min]
          if { $slack ne "" && $slack ne "INF" && $slack < 1e6 } {
            set hold [expr {min($hold, $slack)}]
          }
        }
      }
    }
    set earliest_all [expr {min($earliest_all, $earliest)}]
    lappend leaves [list $inst $earliest $latest $launch [llength $registers] $hold $registers]
  }
  set bar [expr {$earliest_all + $::env(REPAIR_EARLY_LIFT_PS)}]
  utl::info FLW 865 [format "%d register clock leaves, earliest register %.1f ps: leaves before %.1f ps lifted" \
    [llength $leaves] $earliest_all $bar]
  set lifted 0
  # REPAIR_EARLY_AT_TAP=1: the delay goes in front of the tap above the
  # early leaves (register_clock_tap_NAME for clkbuf_..._register_clock_tap_NAME_net),
  # so that every register of the tap moves together and only the paths
  # that come from outside the tap lose hold; those paths' hold (worst at
  # either corner) must keep REPAIR_TAP_HOLD_STEP_PS a buffer above
  # REPAIR_HOLD_MARGIN. Per leaf, the third round's second attempt found
  # 12.2 to 17.9 ps of hold at each of the 18 early leaves of tap north_1,
  # on paths between the tap's own registers, and lifted none.
  set early_taps [dict create]
  if { [env_var_equals REPAIR_EARLY_AT_TAP 1] } {
    foreach leaf $leaves {
      lassign $leaf inst earliest latest launch count_registers hold registers
      if { ![regexp "($::env(REPAIR_TAP_PREFIX)\\S+)_net\$" [$inst getName] - tap_name] } {
        continue
      }
      if { ![dict exists $early_taps $tap_name] } {
        dict set early_taps $tap_name [list 1e9 -1e9 1e9 {}]
      }
      lassign [dict get $early_taps $tap_name] t_earliest t_latest t_launch t_registers
      dict set early_taps $tap_name [list [expr {min($t_earliest, $earliest)}] [expr {max($t_latest, $latest)}] \
        [expr {min($t_launch, $launch)}] [concat $t_registers $registers]]
    }
    dict for {tap_name data} $early_taps {
      lassign $data earliest latest launch registers
      set tap_inst [$block findInst $tap_name]
      if { $earliest >= $bar || $tap_inst == "NULL" } {
        continue
      }
      set count [expr {int(ceil(($bar - $earliest) / $step))}]
      # hold of the paths into the tap's registers from elsewhere
      set own [dict create]
      set pins {}
      foreach register $registers {
        dict set own $register 1
        foreach iterm [[$block findInst $register] getITerms] {
          set mterm [$iterm getMTerm]
          if { [$iterm isInputSignal] && [$mterm getName] ne "CLK" && [$iterm getNet] != "NULL" \
                 && [$mterm getSigType] ni {POWER GROUND} } {
            set pin [get_pins -quiet "$register/[$mterm getName]"]
            if { $pin != {} } {
              lappend pins $pin
            }
          }
        }
      }
      set hold_out 1e9
      set paths 0
      foreach path [find_timing_paths -path_delay min -to $pins -endpoint_path_count 20 -group_path_count 100000 \
                      -slack_max [expr {$hold_margin + ($count + 1) * $hold_step}]] {
        incr paths
        set start [get_property $path startpoint]
        set from ""
        if { ![get_property $start is_port] } {
          set from [[[sta::sta_to_db_pin $start] getInst] getName]
        }
        if { $from ne "" && [dict exists $own $from] } {
          continue
        }
        set hold_out [expr {min($hold_out, [get_property $path slack])}]
      }
      while { $count > 0 && ($launch - $count * $step_max < $margin || \
                             $latest + $count * $step_max > $latest_all || \
                             ($hold_step > 0 && $hold_out - $count * $hold_step < $hold_margin)) } {
        incr count -1
      }
      if { $count == 0 } {
        utl::warn FLW 866 [format "early tap %s: earliest %.1f ps, hold from outside %.1f ps, launch %.1f ps, latest %.1f of %.1f ps: no delay fits" \
          $tap_name $earliest $hold_out $launch $latest $latest_all]
        continue
      }
      set tap_pin [get_pins $tap_name/A]
      lassign [[$tap_inst findITerm A] getAvgXY] ok x y
      for { set i 0 } { $i < $count } { incr i } {
        insert_buffer -buffer_cell $tap_cell -load_pins $tap_pin \
          -buffer_name repair_tap_delay_$tap_index -net_name repair_tap_delay_net_$tap_index \
          -location [list [to_um $x] [to_um $y]]
        [[$tap_inst findITerm A] getNet] setSigType CLOCK
        set tap_index [free_index $block repair_tap_delay repair_tap_delay_net $tap_index]
      }
      utl::info FLW 867 [format "early tap %s (%d registers, %.1f to %.1f ps): hold from outside %.1f ps (%d paths read), launch %.1f ps: %d delay buffers" \
        $tap_name [llength $registers] $earliest $latest $hold_out $paths $launch $count]
      incr lifted
    }
  }
  foreach leaf $leaves {
    lassign $leaf inst earliest latest launch count_registers hold
    if { $earliest >= $bar || [env_var_equals REPAIR_EARLY_AT_TAP 1] } {
      continue
    }
    set name [$inst getName]
    set count [expr {int(ceil(($bar - $earliest) / $step))}]
    while { $count > 0 && ($launch - $count * $step_max < $margin || \
                           $latest + $count * $step_max > $latest_all || \
                           ($hold_step > 0 && $hold - $count * $hold_step < $hold_margin)) } {
      incr count -1
    }
    if { $count == 0 } {
      utl::warn FLW 866 [format "early leaf %s: earliest %.1f ps, hold %.1f ps, launch %.1f ps, latest %.1f of %.1f ps: no delay fits" \
        $name $earliest $hold $launch $latest $latest_all]
      continue
    }
    set tap_pin [get_pins $name/A]
    lassign [[$inst findITerm A] getAvgXY] ok x y
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $tap_cell -load_pins $tap_pin \
        -buffer_name repair_tap_delay_$tap_index -net_name repair_tap_delay_net_$tap_index \
        -location [list [to_um $x] [to_um $y]]
      [[$inst findITerm A] getNet] setSigType CLOCK
      set tap_index [free_index $block repair_tap_delay repair_tap_delay_net $tap_index]
    }
    utl::info FLW 867 [format "early leaf %s (%d registers, %.1f to %.1f ps): hold %.1f ps, launch %.1f ps: %d delay buffers" \
      $name $count_registers $earliest $latest $hold $launch $count]
    incr lifted
  }
  utl::info FLW 868 "$lifted early clock leaves or taps delayed"
}

# Length in um of a net's wires on the given layers
proc low_layer_um { net layers } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0.0
  }
  set length 0
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { ![$shape isVia] && [[$shape getTechLayer] getName] in $layers } {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [to_um $length]
}
# Nets to be routed on the upper layers (REPAIR_UPPER_LIST, a file): the
# held routing (flow/route_held.tcl) gives each of them the clock nets'
# layer range in global routing (set_routing_layers -clock, M5 and up at
# the top), so that their long runs leave M2 to M4.
proc upper_mark { net } {
  if { ![env_var_exists_and_non_empty REPAIR_UPPER_LIST] } {
    return
  }
  set out [open $::env(REPAIR_UPPER_LIST) a]
  puts $out [$net getName]
  close $out
}
if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] } {
  file delete $::env(REPAIR_UPPER_LIST)
}

# ---------------------------------------------------------------------------
# 5. Slew pins behind a wire across a tile row (top)
# ---------------------------------------------------------------------------

# Where REPAIR_BAY_BUFFER is set (the top), each pin over the slew limit at
# SS in sign-off (REPAIR_SIGNOFF_DIR/timing/func/SS/max_slew.rpt) whose net
# crosses the middle of a row of tiles gets a REPAIR_BAY_BUFFER in the bay
# or margin at that height that adds the least wire, at most
# REPAIR_BAY_DETOUR um (150 by default) more than the straight run; it drives the net's
# pins on the far side from the driver. Bays are the site rows inside the
# gaps between two tiles of the row, within a quarter of the row's height
# from its middle; the margins
# beyond the row's outer tiles count as bays too. A slew pin on a net that
# crosses no bay row gets its driver sized up to REPAIR_BAY_BUFFER where
# that driver is a weaker buffer, or else, where REPAIR_WIDE_LAYERS is set
# (a layer range such as M7:M8), is routed at twice the width and spacing
# on those layers (top run 17: a 200 um wire across the south row, which
# has no bays, driven by a BUFx16f, 342 ps). The round's general slew repair
# (REPAIR_SLEW_MARGIN) is left out at the top: it put such wires' buffers
# over the tiles, and legalization moved them into the spine (top run 15).
# The widening rule: REPAIR_WIDE_FACTOR times the width (2 where unset)
# and twice the spacing on REPAIR_WIDE_LAYERS, or the factors a layer
# range that REPAIR_WIDE_WIDTHS gives ("M7x1,M8x2": the minimum width on
# M7, twice on M8). Sign-off's rule check forbids a short piece of M4 to
# M7 whose width is an even multiple of the minimum (M7.W.3 and its like):
# at twice the width on M7 the short jogs where the widened nets leave or
# join their via stacks gave 16 such markers. Any widening of M3 to M6,
# and three times the width on M7, left the router with RECTONLY markers
# on M4 and M5 at those nets' via stacks (1,805 to 2,085 after its first
# pass, against 398 with M7 and M8 alone widened). The rule is named after
# its factor (repair_wide, repair_wide3) or repair_wide_layers, and nets
# that an earlier round widened under another such rule take the new one
# and are routed again.
proc wide_rule { block } {
  if { [env_var_exists_and_non_empty REPAIR_WIDE_WIDTHS] } {
    set name repair_wide_layers
    set widths {}
    foreach item [split $::env(REPAIR_WIDE_WIDTHS) ,] {
      if { ![regexp {^(M[0-9]+(?::M[0-9]+)?)x([0-9]+)$} $item - layers factor] } {
        utl::error FLW 847 "REPAIR_WIDE_WIDTHS item $item is not LAYERSxFACTOR"
      }
      lappend widths $layers *$factor
    }
  } else {
    set factor [expr {[env_var_exists_and_non_empty REPAIR_WIDE_FACTOR] ? $::env(REPAIR_WIDE_FACTOR) : 2}]
    set name [expr {$factor == 2 ? "repair_wide" : "repair_wide$factor"}]
    set widths [list $::env(REPAIR_WIDE_LAYERS) *$factor]
  }
  if { [$block findNonDefaultRule $name] == "NULL" } {
    create_ndr -name $name -width $widths -spacing [list $::env(REPAIR_WIDE_LAYERS) *2]
  }
  return $name
}
if { [env_var_exists_and_non_empty REPAIR_WIDE_LAYERS] && ([env_var_exists_and_non_empty REPAIR_WIDE_WIDTHS] \
       || ([env_var_exists_and_non_empty REPAIR_WIDE_FACTOR] && $::env(REPAIR_WIDE_FACTOR) != 2)) } {
  set rewidened 0
  set rule_name [wide_rule $block]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [string match repair_wide* [$rule getName]] && [$rule getName] ne $rule_name } {
      assign_ndr -ndr $rule_name -net [$net getName]
      dict set rewired [$net getName] $net
      upper_mark $net
      incr rewidened
    }
  }
  utl::info FLW 854 "$rewidened nets of earlier rounds' widening rules take $rule_name"
}

if { [env_var_exists_and_non_empty REPAIR_BAY_BUFFER] } {
  set bay_master [[ord::get_db] findMaster $::env(REPAIR_BAY_BUFFER)]
  set detour [expr {round(([env_var_exists_and_non_empty REPAIR_BAY_DETOUR] ? $::env(REPAIR_BAY_DETOUR) : 150.0) * $dbu)}]
  set slew_file $::env(REPAIR_SIGNOFF_DIR)/timing/func/SS/max_slew.rpt
  if { ![file exists $slew_file] } {
    utl::error FLW 968 "no sign-off slew report $slew_file"
  }
  set slew_pins {}
  set in [open $slew_file]
  while { [gets $in line] >= 0 } {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin_name] } {
      lappend slew_pins $pin_name
    }
  }
  close $in
  set slew_pins [lsort -unique $slew_pins]

  # tile rows, and their bays: {x y}
  set tiles {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "BLOCK" && \
         [string match voc_tile [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set row_bays [dict create]
  foreach y0 [lsort -unique -integer [lmap t $tiles {lindex $t 1}]] {
    set row [lsort -integer -index 0 [lsearch -all -inline -index 1 $tiles $y0]]
    set y1 [lindex $row 0 3]
    set mid [expr {($y0 + $y1) / 2}]
    set bays [list [list [expr {([$core xMin] + [lindex $row 0 0]) / 2}] $mid] \
                   [list [expr {([lindex $row end 2] + [$core xMax]) / 2}] $mid]]
    for { set i 0 } { $i + 1 < [llength $row] } { incr i } {
      set gap_lx [lindex $row $i 2]
      set gap_ux [lindex $row [expr {$i + 1}] 0]
      set ys {}
      foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        if { [$box xMin] >= $gap_lx && [$box xMax] <= $gap_ux && \
             abs(([$box yMin] + [$box yMax]) / 2 - $mid) < ($y1 - $y0) / 4 } {
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if { $ys != {} } {
        set ys [lsort -integer $ys]
        lappend bays [list [expr {($gap_lx + $gap_ux) / 2}] [lindex $ys [expr {[llength $ys] / 2}]]]
      }
    }
    dict set row_bays "$y0 $y1" $bays
    utl::info FLW 969 "tile row [to_um $y0]-[to_um $y1] um: [llength $bays] bays, at [join [lmap b $bays {format (%.1f,%.1f) [to_um [lindex $b 0]] [to_um [lindex $b 1]]}]]"
  }

  set bay_index [free_index $block repair_bay repair_bay_net 0]
  set bayed 0
  set sized 0
  set widened 0
  set done_nets {}
  foreach pin_name $slew_pins {
    set pin [get_pins -quiet $pin_name]
    if { $pin == {} } {
      utl::warn FLW 970 "slew pin $pin_name not found"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net == "NULL" || [lsearch -exact $done_nets [$net getName]] >= 0 } {
      continue
    }
    set driver ""
    set loads {}
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } {
        set driver $it
      } else {
        lappend loads $it
      }
    }
    if { $driver == "" } {
      utl::warn FLW 970 "slew pin $pin_name: net [$net getName] has no cell driver, left"
      continue
    }
    lappend done_nets [$net getName]
    lassign [$driver getAvgXY] ok dx dy
    # the row whose middle the net crosses between driver and the farthest load
    set best ""
    dict for {span bays} $row_bays {
      set mid [lindex $bays 0 1]
      set far {}
      foreach it $loads {
        lassign [$it getAvgXY] ok lx ly
        if { ($ly > $mid) != ($dy > $mid) } {
          lappend far [list $it $lx $ly]
        }
      }
      if { $far == {} } {
        continue
      }
      set fx 0.0
      foreach f $far {
        set fx [expr {$fx + [lindex $f 1]}]
      }
      set fx [expr {$fx / [llength $far]}]
      foreach bay $bays {
        set cost [expr {abs([lindex $bay 0] - $dx) + abs([lindex $bay 0] - $fx)}]
        if { $cost - abs($dx - $fx) > $detour } {
          continue
        }
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $bay $far]
        }
      }
    }
    set driver_inst [$driver getInst]
    # A net that a bay repeater drives or loads, or that already runs
    # REPAIR_WIDE_MIN_UM (100) um or more on M7, is widened in place of a
    # bay: on the second repair round of top run 17 the nets to and from
    # the bays in the middle channel ran 103 to 116 um on M3 and 31 to 62
    # um on M2 (332 to 362 ps at the bays' and the sinks' pins), and a bay
    # on the net of a bay would stand beside it; and 216 um of M7 from the
    # spine to the north margin behind a BUFx12f or BUFx16f read 386 to
    # 405 ps.
    set widen_first 0
    if { [env_var_exists_and_non_empty REPAIR_WIDE_LAYERS] } {
      set wide_min [expr {[env_var_exists_and_non_empty REPAIR_WIDE_MIN_UM] ? $::env(REPAIR_WIDE_MIN_UM) : 100.0}]
      foreach it [concat [list $driver] $loads] {
        if { [regexp {^(repair_bay_|bay_repeater_)} [[$it getInst] getName]] } {
          set widen_first 1
        }
      }
      if { [low_layer_um $net {M7}] >= $wide_min } {
        set widen_first 1
      }
    }
    if { $widen_first } {
      set master [[$driver_inst getMaster] getName]
      set note ""
      if { [regexp {^BUFx([0-9]+)} $master - drive] && $drive < 12 } {
        $driver_inst swapMaster $bay_master
        set note ", driver $master -> $::env(REPAIR_BAY_BUFFER)"
        incr sized
      }
      assign_ndr -ndr [wide_rule $block] -net [$net getName]
      dict set rewired [$net getName] $net
      upper_mark $net
      utl::info FLW 947 [format "slew pin %s: net %s (a bay's, or %.0f um on M7): routed under %s on %s%s" \
        $pin_name [$net getName] [low_layer_um $net {M7}] [wide_rule $block] $::env(REPAIR_WIDE_LAYERS) $note]
      incr widened
    } elseif { $best ne "" } {
      lassign $best cost bay far
      lassign $bay bx by
      set repeater [odb::dbInst_create $block $bay_master repair_bay_$bay_index]
      set output [odb::dbNet_create $block repair_bay_net_$bay_index]
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      foreach f $far {
        set it [lindex $f 0]
        $it disconnect
        $it connect $output
      }
      $repeater setLocation $bx $by
      $repeater setPlacementStatus PLACED
      dict set rewired [$net getName] $net
      utl::info FLW 971 [format "slew pin %s: net %s from %s at (%.1f,%.1f): %d far pins behind %s at (%.1f,%.1f)" \
        $pin_name [$net getName] [$driver_inst getName] [to_um $dx] [to_um $dy] [llength $far] \
        [$repeater getName] [to_um $bx] [to_um $by]]
      incr bayed
      set bay_index [free_index $block repair_bay repair_bay_net $bay_index]
    } else {
      set master [[$driver_inst getMaster] getName]
      if { [regexp {^BUFx([0-9]+)} $master - drive] && $drive < 12 } {
        $driver_inst swapMaster $bay_master
        utl::info FLW 972 "slew pin $pin_name: net [$net getName] crosses no bay row, driver [$driver_inst getName] $master -> $::env(REPAIR_BAY_BUFFER)"
        incr sized
      } elseif { [env_var_exists_and_non_empty REPAIR_WIDE_LAYERS] } {
        assign_ndr -ndr [wide_rule $block] -net [$net getName]
        dict set rewired [$net getName] $net
        upper_mark $net
        utl::info FLW 958 "slew pin $pin_name: net [$net getName] crosses no bay row and its driver [$driver_inst getName] is $master: routed under [wide_rule $block] on $::env(REPAIR_WIDE_LAYERS)"
        incr widened
      } else {
        utl::warn FLW 970 "slew pin $pin_name: net [$net getName] crosses no bay row and its driver [$driver_inst getName] is $master, left"
      }
    }
  }
  utl::info FLW 977 "[llength $slew_pins] slew pins in sign-off: $bayed bay repeaters, $sized drivers sized up, $widened nets widened"
}

# ---------------------------------------------------------------------------
# 5b. Long wires on the lowest layers along setup misses and at slew pins
# ---------------------------------------------------------------------------

# Where REPAIR_LOW_LAYER_UM is set (the top), each net of a path that misses
# setup by less than the margin on sign-off's parasitics, and each net of a
# sign-off slew pin, that runs more than that many um on REPAIR_LOW_LAYERS
# (M2 M3 by default) is rerouted. The top's global route assigns layers by
# resistance only to its worst tenth of nets, and the routed top run 17
# kept such paths on M2 and M3: the beat path into
# u_bus_centre/top_beat[17] (sign-off setup -15.6 ps after its first repair
# round) ran 86 um of M2 after u_scheduler/wire841, 88 um of M2 after
# u_scheduler/_1693_, and 108 and 94 um of M3 either side of
# bay_repeater_north_25. The held routing gives every net that it routes a
# layer by resistance (REPAIR_CRITICAL_PERCENT).
if { [env_var_exists_and_non_empty REPAIR_LOW_LAYER_UM] } {
  set low_layers [expr {[env_var_exists_and_non_empty REPAIR_LOW_LAYERS] ? $::env(REPAIR_LOW_LAYERS) : "M2 M3"}]
  set low_margin [expr {[env_var_exists_and_non_empty REPAIR_SETUP_MARGIN] ? $::env(REPAIR_SETUP_MARGIN) : 5.0}]
  set low_nets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $low_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} } {
        dict set low_nets [$net getName] $net
      }
    }
  }
  set slew_file $::env(REPAIR_SIGNOFF_DIR)/timing/func/SS/max_slew.rpt
  if { [file exists $slew_file] } {
    set in [open $slew_file]
    while { [gets $in line] >= 0 } {
      if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line - pin_name] } {
        set pin [get_pins -quiet $pin_name]
        if { $pin != {} } {
          set net [[sta::sta_to_db_pin $pin] getNet]
          if { $net != "NULL" && ![$net isSpecial] } {
            dict set low_nets [$net getName] $net
          }
        }
      }
    }
    close $in
  }
  set promoted 0
  dict for {name net} $low_nets {
    set length [low_layer_um $net $low_layers]
    if { $length > $::env(REPAIR_LOW_LAYER_UM) } {
      dict set rewired $name $net
      if { [env_var_equals REPAIR_UPPER_LOW 1] } {
        upper_mark $net
      }
      utl::info FLW 898 [format "net %s: %.1f um on %s, rerouted" $name $length [join $low_layers /]]
      incr promoted
    }
  }
  utl::info FLW 897 "[dict size $low_nets] nets on setup paths within the margin and at slew pins, $promoted rerouted for their wires on [join $low_layers /]"
}

# ---------------------------------------------------------------------------
# 6. Slew, hold and setup
# ---------------------------------------------------------------------------

# Slew repair only where REPAIR_SLEW_MARGIN is set. At the top it put the
# buffers of wires that cross a tile where the straight line between the
# pins runs, over the tile, and legalization moved them into the spine:
# 210 um left behind a BUFx2 (1.48 ns of slew, setup -341.6 ps against
# -133.6 ps before the round, top run 15).
if { [env_var_exists_and_non_empty REPAIR_SLEW_MARGIN] } {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin 10 -verbose
}

set ::env(HOLD_SLACK_MARGIN)  [expr {[env_var_exists_and_non_empty REPAIR_HOLD_MARGIN]  ? $::env(REPAIR_HOLD_MARGIN)  : 5}]
set ::env(SETUP_SLACK_MARGIN) [expr {[env_var_exists_and_non_empty REPAIR_SETUP_MARGIN] ? $::env(REPAIR_SETUP_MARGIN) : 5}]
repair_timing_helper -hold

# The repair leaves a few hold endpoints in every round (RSZ-0064). Each
# gets a delay buffer in front of its pin, as long as its setup slack can
# take one (a buffer costs about twice as much at the slow corner as it
# gives at the fast one, so the setup slack must exceed twice the hold miss
# and 5 ps); an endpoint without that room is reported and left.
set hold_cell [expr {[env_var_exists_and_non_empty REPAIR_HOLD_CELL] ? $::env(REPAIR_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
set added 0
set hold_index 0
for { set round 1 } { $round <= 4 } { incr round } {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 \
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
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set hold_index [free_index $block repair_hold repair_hold_net $hold_index]
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name repair_hold_$hold_index -net_name repair_hold_net_$hold_index \
      -location [list [to_um $x] [to_um $y]]
    incr added
    incr round_added
  }
  if { $round_added == 0 } {
    break
  }
}
utl::info FLW 987 "$added delay buffers on hold endpoints that the repair left"

# REPAIR_SETUP_REPAIR=0 leaves setup to the sections above: on the top's
# second round the setup repair's resizing took 5,312 neighbouring nets
# into the reroute, and the worst beat bit moved.
if { ![env_var_equals REPAIR_SETUP_REPAIR 0] } {
  repair_timing_helper -setup
}

report_state "after the repair, before legalization (changed nets on global-route estimates)"

# ---------------------------------------------------------------------------
# 7. Legalize what changed, reroute what it touches
# ---------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == \
         [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] \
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
# REPAIR_STOP_BEFORE_ROUTE=1 judges a round at legalization: it reports the
# state on estimates and ends without routing or writing anything.
if { [env_var_equals REPAIR_STOP_BEFORE_ROUTE 1] } {
  report_state "after legalization (changed nets on placement estimates)"
  utl::info FLW 959 "REPAIR_STOP_BEFORE_ROUTE: stopped before routing, nothing written"
  exit
}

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
# Nets that lost or gained a pin without their cells moving (a register
# clocked from one level up keeps its place)
dict for {name net} $rewired {
  dict set touched $name $net
}
foreach name [dict keys $before] {
  if { [$block findInst $name] == "NULL" } {
    utl::info FLW 982 "removed by repair: $name"
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set touched [$net getName] $net
  }
}
# The router stops with DRT-1231 (a pin without access point) on pins of
# untouched cells next to a new or moved one (tile run 11: the D pin of a
# register beside a hold buffer, in the third pass), so the nets of every
# cell within a site row and 1 um of a changed cell lose their wires too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $before $name] || [dict get $before $name] != $now } {
    lappend changed $inst
  }
}
set bucket_size [expr {10 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket_size}] [expr {[$box yMin] / $bucket_size}]" $inst
}
set reach_x [expr {round(1.0 * $dbu)}]
set reach_y [expr {round(0.27 * $dbu)}]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $reach_y}]
  set y1 [expr {[$box yMax] + $reach_y}]
  for { set bx [expr {$x0 / $bucket_size - 1}] } { $bx <= $x1 / $bucket_size } { incr bx } {
    for { set by [expr {$y0 / $bucket_size - 1}] } { $by <= $y1 / $bucket_size } { incr by } {
      if { ![dict exists $buckets "$bx $by"] } {
        continue
      }
      foreach other [dict get $buckets "$bx $by"] {
        set obox [$other getBBox]
        if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 } {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]] } {
            dict set touched [$net getName] $net
            incr neighbours
          }
        }
      }
    }
  }
}
utl::info FLW 979 "$neighbours nets of cells next to [llength $changed] changed cells rerouted too"

# Pins that stopped an earlier attempt with DRT-1231 (REPAIR_REROUTE_PINS):
# every net of their cells is rerouted, so that the router finds their
# access points at the start.
proc reroute_cell_of_pin { pin_name touched_name } {
  upvar $touched_name touched
  set pin [get_pins -quiet $pin_name]
  if { $pin == {} } {
    utl::warn FLW 976 "pin $pin_name not found"
    return 0
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
      incr count
    }
  }
  return $count
}
if { [env_var_exists_and_non_empty REPAIR_REROUTE_PINS] } {
  foreach pin_name $::env(REPAIR_REROUTE_PINS) {
    reroute_cell_of_pin $pin_name touched
  }
}

# A rerouted net that ran REPAIR_KEEP_UPPER_UM um or more on M5 to M7
# keeps to those layers (REPAIR_UPPER_LIST): on the third round's first
# attempt three beat nets from the north margin to the spine, rerouted
# only as neighbours of a new delay buffer, went from 205 um of M7 to 205
# um of M3 (586.7 ps of slew at top_beat[49]/D, setup -53.5 ps at SS), and
# a 211 um net across the north row likewise.
set kept_upper 0
if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] && [env_var_exists_and_non_empty REPAIR_KEEP_UPPER_UM] } {
  dict for {name net} $touched {
    if { [$net getSigType] eq "SIGNAL" && [low_layer_um $net {M5 M6 M7}] >= $::env(REPAIR_KEEP_UPPER_UM) } {
      upper_mark $net
      incr kept_upper
    }
  }
  utl::info FLW 859 "$kept_upper rerouted nets with $::env(REPAIR_KEEP_UPPER_UM) um or more on M5 to M7 keep to M5 and up"
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 983 "[expr {[dict size [snapshot $block]] - [dict size $before]}] cells added, [dict size $touched] nets touched, $destroyed wires removed"

if { [env_var_equals REPAIR_HOLD_UNTOUCHED 1] } {
  # Where REPAIR_HOLD_UNTOUCHED=1 (the top), only the touched nets are
  # routed, every other net held as fixed metal (flow/route_held.tcl). A
  # net that a remaining violation names is left without wires for
  # flow/route_unrouted.tcl to route in a fresh session.
  # The nets that it routes are listed in REPAIR_ROUTED_LIST, started
  # here, for the rule check of the sessions that follow.
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
  source $::env(REPAIR_ROUTE_HELD)
  if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] } {
    file delete $::env(REPAIR_ROUTED_LIST) $::env(REPAIR_ROUTED_LIST).keepout $::env(REPAIR_ROUTED_LIST).last $::env(REPAIR_ROUTED_LIST).spots
  }
  set violations [route_held repair]
  if { $violations != 0 } {
    orfs_write_db $results/$::env(REPAIR_OUT)
    utl::info FLW 950 "wrote $::env(REPAIR_OUT) with the nets named by $violations violations unrouted (-1: DRT-1231)"
    exit
  }
  if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] } {
    if { ![design_is_routed] } {
      utl::error FLW 984 "nets left unrouted after the repair's detailed routing"
    }
    orfs_write_db $results/$::env(REPAIR_OUT)
    utl::info FLW 957 "wrote $::env(REPAIR_OUT), the rule check next"
    exit
  }
} else {
  # The top's flow assigns layers by resistance (ENABLE_RESISTANCE_AWARE), so
  # its rerouted nets between the spine and the margins stay on M7.
  set end_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt]
  if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
    lappend end_args -resistance_aware
  }
  global_route -end_incremental {*}$end_args

  # Pin access again over the whole block, with the new cells in place: the
  # access points stored by the global-route step predate them, and a pin of
  # an untouched register beside them had none when a later pass ripped up
  # its net (DRT-1231 in the third pass on tile run 11, twice on the same D
  # pin).
  set access_args {}
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  pin_access {*}$access_args

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # A pin without access point (DRT-1231) stops the router. Its name is read
  # from this run's log, every net of its cell loses its wires, and the
  # router runs again, at most three times.
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for { set attempt 1 } { 1 } { incr attempt } {
    if { ![catch { detailed_route {*}$route_args } message] } {
      break
    }
    if { $attempt > 3 || ![string match *DRT-1231* $message] } {
      utl::error FLW 975 "detailed routing stopped: $message"
    }
    after 2000
    set in [open $log_file]
    set text [read $in]
    close $in
    set more [dict create]
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set pin_name [string map {\\ {}} $pin_name]
      reroute_cell_of_pin $pin_name more
    }
    if { [dict size $more] == 0 } {
      utl::error FLW 974 "DRT-1231, and no pin named in $log_file"
    }
    dict for {name net} $more {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    utl::warn FLW 973 "DRT-1231 on attempt $attempt: [dict size $more] nets of the named cells lose their wires, routing again"
  }
}
if { ![design_is_routed] } {
  utl::error FLW 984 "nets left unrouted after the repair's detailed routing"
}

orfs_write_db $results/$::env(REPAIR_OUT)
utl::info FLW 989 "wrote $::env(REPAIR_OUT)"
