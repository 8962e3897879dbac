# ===========================================================================
# post_cts.tcl  SRAM and port-register branches, port budgets, repair
# ===========================================================================

source $::env(TILE_FLOW)/clock_tools.tcl

set block [ord::get_db_block]

# A rerun from the stage's snapshot finds the SRAM clock pins still open.
if { ![info exists ::voc_sram_clock_pins] } {
  set ::voc_sram_clock_pins {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] == "NULL" } {
      lappend ::voc_sram_clock_pins [list [$inst getName] ""]
    }
  }
}

# The branches below are placed on propagated clocks. The SDC is read
# again only once they stand, since its port delays then refer to a
# register at the mean arrival, and sdc.tcl refuses to replace those.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Port budgets count from the mean register arrival. Port registers are
# clocked at the mean, since sign-off holds them within 30 ps of it at
# every corner. With TILE_INPUT_CLOCK_AHEAD_PS above 0, input registers
# hang on RVT buffer chains that clock them early at FF (tile runs 6 and 7).
# SRAM clock pins are clocked ahead of the registers that drive them,
# which gives the macros' inputs hold margin (they ask for about 50 ps) and
# their registered outputs more time.
set mean_ps       [voc_mean_register_arrival slow]
set input_target  [expr {$mean_ps - $::env(TILE_INPUT_CLOCK_AHEAD_PS)}]
set output_target [expr {$mean_ps - 5.0}]
set sram_target   [expr {$mean_ps - $::env(TILE_SRAM_CLOCK_AHEAD_PS)}]
utl::info FLW 975 [format "mean register arrival %.1f ps at slow, input registers %.1f, output registers %.1f, SRAMs %.1f" \
  $mean_ps $input_target $output_target $sram_target]

# ---------------------------------------------------------------------------
# Groups of sinks
# ---------------------------------------------------------------------------

# Port registers leave their leaves and are grouped by direction and
# location, at most 20 to a buffer.
set port_registers [voc_port_registers $block]
set groups {}
foreach direction {input output} {
  set sinks {}
  foreach item $port_registers {
    lassign $item inst kind
    if { $kind eq $direction } {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      lappend sinks $iterm
    }
  }
  foreach cluster [voc_cluster $sinks 20] {
    lappend groups [list port_clk_[llength $groups] [set ${direction}_target] $cluster]
  }
}
utl::info FLW 978 "[llength $port_registers] port registers in [llength $groups] groups"

set index 0
foreach entry $::voc_sram_clock_pins {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lappend groups [list sram_clk_$index $sram_target [list $iterm]]
  incr index
}

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------

# Each group gets a BUFx12f at the tree pin whose estimated arrival is
# nearest its target. A second pass corrects each estimate by the error
# that the first one measured and moves the branch where that helps.
set taps [voc_tree_taps $block]
set arrivals {}
foreach tap $taps {
  dict set arrivals [lindex $tap 0] [voc_pin_arrival [lindex $tap 0] slow]
}

# Input registers hang on chains of RVT buffers (see clock_tools.tcl),
# which put them early at FF for hold while they stay near the mean at SS
# for setup. The other groups take one buffer at a tap.
set chains {}
set chosen {}
foreach group $groups {
  lassign $group name target sinks
  if { $::env(TILE_INPUT_CLOCK_AHEAD_PS) > 0 && $target == $input_target } {
    dict set chains $name [voc_hang_chain $block $sinks $target $name $taps $arrivals]
    continue
  }
  dict set chosen $name [voc_hang_group $block $sinks $target $name $taps $arrivals]
  dict set bias $name 0.0
  dict set tried $name [list [lindex [dict get $chosen $name] 1]]
}
detailed_placement
estimate_parasitics -placement

# Each pass corrects a branch's estimate by the error last measured on it
# and tries another tap where that brings it nearer its target. The best
# tap measured stays.
set best {}
for { set pass 1 } { $pass <= 5 } { incr pass } {
  set moved 0
  foreach group $groups {
    lassign $group name target sinks
    if { [dict exists $chains $name] } {
      continue
    }
    lassign [dict get $chosen $name] buffer tap estimate
    set measured [voc_group_arrival $sinks]
    set error [expr {abs($measured - $target)}]
    if { ![dict exists $best $name] || $error < [lindex [dict get $best $name] 0] } {
      dict set best $name [list $error $tap]
    }
    if { [lindex [dict get $best $name] 0] <= 6.0 || $pass == 5 } {
      continue
    }
    dict set bias $name [expr {[dict get $bias $name] + $measured - $estimate}]
    dict set chosen $name [voc_hang_group $block $sinks $target $name $taps $arrivals \
      [dict get $bias $name] [dict get $tried $name]]
    dict lappend tried $name [lindex [dict get $chosen $name] 1]
    incr moved
  }
  utl::info FLW 979 "branch pass $pass: $moved moved"
  if { $moved == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set restored 0
foreach group $groups {
  lassign $group name target sinks
  if { [dict exists $chains $name] } {
    continue
  }
  lassign [dict get $best $name] error tap
  if { $tap ne [lindex [dict get $chosen $name] 1] } {
    voc_hang_to $block $name $tap $taps
    incr restored
  }
}
if { $restored > 0 } {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 985 "$restored branches put back on their best tap"

# The chains are trimmed last, once the other branches load the tree as
# they will stay.
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set moved 0
  foreach group $groups {
    lassign $group name target sinks
    if { ![dict exists $chains $name] } {
      continue
    }
    lassign [dict get $chains $name] chain tap stages estimate
    set measured [voc_group_arrival $sinks]
    set change [expr {round(($target - $measured) / 30.0)}]
    utl::info FLW 988 [format "%s: %d stages, %.1f ps against %.1f" $name $stages $measured $target]
    if { $change == 0 } {
      continue
    }
    if { $stages + $change >= 1 } {
      dict set chains $name [voc_hang_chain $block $sinks $target $name $taps $arrivals \
        [expr {$stages + $change}] $tap]
    } else {
      # already one stage: an earlier tap, with the error measured here
      dict set chains $name [voc_hang_chain $block $sinks $target $name $taps $arrivals \
        -1 "" [expr {$measured - $estimate}]]
    }
    incr moved
  }
  utl::info FLW 987 "chain pass $pass: $moved changed"
  if { $moved == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}


# ---------------------------------------------------------------------------
# Port budgets on the finished tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement
voc_report_branches $groups $::env(REPORTS_DIR)/4_clock_branches.txt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

voc_report_branches $groups $::env(REPORTS_DIR)/4_clock_branches_repaired.txt
report_worst_slack -max
report_worst_slack -min
report_tns
