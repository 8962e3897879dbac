# ===========================================================================
# eco.tcl  Level-priority arbiter ECO on the routed top
# ===========================================================================

# Run through the flow's 'run' target in the ECO's own results folder,
# which holds the base top's routed database (6_base.odb) and the
# synthesis of the ECO's RTL (1_2_yosys.v). Writes 5_2_route.odb and
# 5_1_grt.sdc for the flow's fill, final report and GDS steps, and
# REPORTS_DIR/5_2_eco.rpt, to which eco_loop.tcl adds the loop's slack on
# the flow's extraction before and after.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(VOC_ROOT)/flow/top/eco_netlist.tcl

set results  $::env(RESULTS_DIR)
set arbiter  u_bus_centre/u_arbiter
set parent   u_bus_centre
set netlist  $results/1_2_yosys.v
set rpt_file $::env(REPORTS_DIR)/5_2_eco.rpt
set started  [clock seconds]

proc elapsed { since } {
  return [format "%.1f min" [expr {([clock seconds] - $since) / 60.0}]]
}

# ---------------------------------------------------------------------------
# Base database
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_base.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The ECO is timed by the top's SDC in its functional mode, as sign-off
# times it: the flow's own SDC holds the loop to the reserve that the base
# revision keeps for this ECO.
set ::env(VOC_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VOC_ROOT)/constraints/inanga_voc.sdc
set_propagated_clock [all_clocks]

proc loop_slack { } {
  set path [lindex [find_timing_paths -through [get_pins u_tile*/rb_req] \
    -to [get_pins u_tile*/rb_gnt] -path_delay max -corner slow] 0]
  return [get_property $path slack]
}
proc report_loop { when } {
  utl::info FLW 910 "request to grant loop, $when:"
  report_checks -through [get_pins u_tile*/rb_req] -to [get_pins u_tile*/rb_gnt] \
    -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -through [get_pins u_tile*/rb_req] -to [get_pins u_tile*/rb_gnt] \
    -path_delay min -corner fast -digits 1
}
# Placement estimates, before and after, so that the ECO's own change
# can be told from the change of parasitics
estimate_parasitics -placement
set loop_before [loop_slack]
report_loop "base database, placement estimates"
utl::info FLW 911 [format "base, placement estimates: loop setup slack %.1f ps at SS" $loop_before]

# Wires and places of the base, to tell what the ECO changed
proc wire_key { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  return "[$wire length] [$wire count]"
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_key $net]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------------------
# ECO arbiter from the synthesized RTL
# ---------------------------------------------------------------------------

set eco_arbiter [eco_read_module $netlist voc_arbiter]
set eco_parent  [eco_read_module $netlist voc_bus_centre]
set eco_cells   [dict get $eco_arbiter cells]

proc is_flop_master { master } {
  return [regexp {^(DFF|SDF)} $master]
}
proc is_buffer_master { master } {
  return [regexp {^BUFx} $master]
}
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# The synthesized buffers are left out: the database keeps its own
# repeaters, and the ECO's sizing is done in place. A buffer's output net
# is the same node as its input.
set alias [dict create]
set logic {}
set flops {}
dict for {name cell} $eco_cells {
  set master [dict get $cell master]
  set pins   [dict get $cell pins]
  if { [is_flop_master $master] } {
    lappend flops $name
  } elseif { [is_buffer_master $master] && ![regexp {^grant\[} [dict get $pins Y]] } {
    dict set alias [dict get $pins Y] [dict get $pins A]
  } else {
    lappend logic $name
  }
}
proc node { net } {
  while { [dict exists $::alias $net] } {
    set net [dict get $::alias $net]
  }
  return $net
}
utl::info FLW 912 "ECO arbiter: [llength $logic] gates, [llength $flops] registers, [dict size $alias] buffers left out"

# Gates that feed only the mask registers, not a grant, are off the loop:
# they take RVT cells, which also slows their early paths at FF.
set drivers [dict create]
foreach name $logic {
  dict set drivers [node [dict get [dict get $eco_cells $name] pins Y]] $name
}
set grant_cone [dict create]
set queue {}
for { set tile 0 } { $tile < 8 } { incr tile } {
  lappend queue [node "grant\[$tile\]"]
}
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  if { ![dict exists $drivers $net] || [dict exists $grant_cone [dict get $drivers $net]] } {
    continue
  }
  set name [dict get $drivers $net]
  dict set grant_cone $name 1
  dict for {pin input} [dict get [dict get $eco_cells $name] pins] {
    if { $pin != "Y" } {
      lappend queue [node $input]
    }
  }
}

# ---------------------------------------------------------------------------
# The base arbiter in the database
# ---------------------------------------------------------------------------

# Its registers are the ECO's by name. Everything else under the arbiter's
# name is its combinational logic and goes.
set old_logic [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match $arbiter/* $name] } {
    dict set old_logic $name $inst
  }
}
set flop_insts [dict create]
set flop_names [dict create]
foreach flop $flops {
  set inst [$block findInst $arbiter/[escaped $flop]]
  if { $inst == "NULL" } {
    utl::error FLW 913 "ECO register $flop has no register of its name in the database"
  }
  dict set flop_insts $flop $inst
  dict set flop_names [$inst getName] 1
  dict unset old_logic [$inst getName]
}
dict for {name inst} $old_logic {
  if { [$inst findITerm CLK] != "NULL" } {
    utl::error FLW 914 "$name is clocked but not a register of the ECO arbiter"
  }
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}
proc is_old { inst } {
  return [dict exists $::old_logic [$inst getName]]
}
proc is_repeater { inst } {
  return [is_buffer_master [[$inst getMaster] getName]]
}

# Pins that the new logic drives: each tile's grant pin and each
# register's D pin, or the input of the repeaters in front of them that
# lie outside the arbiter (the grant wires' repeaters, hold buffers).
set kept {}
proc sink_of { iterm } {
  while 1 {
    set driver [driver_of [$iterm getNet]]
    if { $driver == "" } {
      utl::error FLW 915 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set inst [$driver getInst]
    if { [is_old $inst] } {
      return $iterm
    }
    if { ![is_repeater $inst] } {
      utl::error FLW 916 "[[$iterm getInst] getName] is not driven by the arbiter"
    }
    lappend ::kept [$inst getName]
    set iterm [$inst findITerm A]
  }
}
set sinks [dict create]
for { set tile 0 } { $tile < 8 } { incr tile } {
  set pin [[$block findInst u_tile$tile] findITerm rb_gnt]
  dict lappend sinks [node "grant\[$tile\]"] [sink_of $pin]
}
foreach flop $flops {
  set d [dict get [dict get $eco_cells $flop] pins D]
  dict lappend sinks [node $d] [sink_of [[dict get $flop_insts $flop] findITerm D]]
}

# Nets that the new logic reads. A request is read where the base arbiter
# read it, after the long wires' repeaters and ahead of any hold buffer
# (named hold* by the flow's repair), since the loop needs the early
# copy. The registers' outputs are their own, and the reset is the one
# other net that the base arbiter reads.
set leaves [dict create]
foreach flop $flops {
  set qn [dict get [dict get $eco_cells $flop] pins QN]
  dict set leaves [node $qn] [[[dict get $flop_insts $flop] findITerm QN] getNet]
}
set request_nets [dict create]
set other_nets [dict create]
dict for {name inst} $old_logic {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set driver [driver_of $net]
    if { $driver != "" && [is_old [$driver getInst]] } {
      continue
    }
    if { $driver != "" && [dict exists $flop_names [[$driver getInst] getName]] } {
      continue
    }
    set held 0
    set source $driver
    while { $source != "" && [is_repeater [$source getInst]] } {
      if { [string match hold* [file tail [[$source getInst] getName]]] } {
        set held 1
      }
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if { $source != "" && [string match u_tile* [[$source getInst] getName]] \
           && [[$source getMTerm] getName] == "rb_req" } {
      set tile [string range [[$source getInst] getName] 6 end]
      if { !$held } {
        dict set request_nets $tile [$net getName] $net
      }
    } else {
      dict set other_nets [$net getName] $net
    }
  }
}
for { set tile 0 } { $tile < 8 } { incr tile } {
  if { ![dict exists $request_nets $tile] } {
    utl::error FLW 917 "the base arbiter reads no request of tile $tile"
  }
  # more than one copy: the one with most readers in the base arbiter
  set best ""
  set best_count -1
  dict for {name net} [dict get $request_nets $tile] {
    set count 0
    foreach iterm [$net getITerms] {
      if { [is_old [$iterm getInst]] } {
        incr count
      }
    }
    if { $count > $best_count } {
      set best $net
      set best_count $count
    }
  }
  dict set leaves [node "request\[$tile\]"] $best
}
# The reset net is found after the repeaters are walked: a request read
# through a hold buffer counts as that request, and a grant read back
# through a grant wire's repeater as the arbiter's own.
foreach name [dict keys $other_nets] {
  set net [dict get $other_nets $name]
  set source [driver_of $net]
  while { $source != "" && [is_repeater [$source getInst]] } {
    set source [driver_of [[[$source getInst] findITerm A] getNet]]
  }
  if { $source != "" && ([string match u_tile* [[$source getInst] getName]] || [is_old [$source getInst]]) } {
    dict unset other_nets $name
  }
}
if { [dict size $other_nets] != 1 } {
  utl::error FLW 918 "expected one reset net into the base arbiter, found [dict keys $other_nets]"
}
dict set leaves [node reset] [lindex [dict values $other_nets] 0]

# The level of tile t, bit b, is the parent's registered level, which
# the parent inverts from its register's QN. The database has the same
# register and inverter.
set parent_cells [dict get $eco_parent cells]
set instance_pins ""
dict for {name cell} $parent_cells {
  if { [string match voc_arbiter* [dict get $cell master]] } {
    set instance_pins [dict get $cell pins]
  }
}
if { $instance_pins == "" } {
  utl::error FLW 919 "the ECO's voc_bus_centre has no voc_arbiter instance"
}
set level_bits [dict get $instance_pins level]
set parent_driver [dict create]
dict for {name cell} $parent_cells {
  dict for {pin net} [dict get $cell pins] {
    if { $pin in {Y QN Q} } {
      dict set parent_driver $net [list $name $pin]
    }
  }
}
set added_inverters {}
set used_nets [dict create]
foreach name $logic {
  dict for {pin net} [dict get [dict get $eco_cells $name] pins] {
    dict set used_nets [node $net] 1
  }
}
for { set k 0 } { $k < [llength $level_bits] } { incr k } {
  set port "level\[$k\]"
  if { ![dict exists $used_nets [node $port]] } {
    continue
  }
  set parent_net [lindex $level_bits end-$k]
  lassign [dict get $parent_driver $parent_net] cell pin
  set master [dict get [dict get $parent_cells $cell] master]
  if { [regexp {^INVx} $master] } {
    set register_net [dict get [dict get [dict get $parent_cells $cell] pins] A]
    lassign [dict get $parent_driver $register_net] register register_pin
    set inverted 1
  } else {
    set register $cell
    set register_pin $pin
    set inverted 0
  }
  set inst [$block findInst $parent/[escaped $register]]
  if { $inst == "NULL" || $register_pin != "QN" \
         || ![is_flop_master [dict get [dict get $parent_cells $register] master]] } {
    utl::error FLW 920 "level bit $k: no register $register with QN in the database"
  }
  set net [[$inst findITerm QN] getNet]
  if { $inverted } {
    set found ""
    foreach iterm [$net getITerms] {
      if { [regexp {^INVx} [[[$iterm getInst] getMaster] getName]] } {
        set found [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
    if { $found == "" } {
      utl::error FLW 921 "level bit $k: the register [$inst getName] has no inverter on QN"
    }
    set net $found
  }
  dict set leaves [node $port] $net
}

# ---------------------------------------------------------------------------
# Old logic out, new logic in
# ---------------------------------------------------------------------------

# Nets around the old logic lose pins and are routed again.
set touched [dict create]
set freed [dict create]
dict for {name inst} $old_logic {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
      if { [$iterm isInputSignal] } {
        dict set freed [$net getName] 1
      }
    }
  }
}
set removed [dict keys $old_logic]
dict for {name inst} $old_logic {
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
    dict unset freed $name
  }
}

# Spare gates of the same function serve first. Their ties come off.
set spares [dict create]
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match spare_tie* [$inst getName]] } {
    regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} function
    dict lappend spares $function $inst
  }
}
set net_index 0
set cell_index 0
set net_map [dict create]
proc new_net { } {
  global block arbiter net_index
  while { [$block findNet $arbiter/eco_net_$net_index] != "NULL" } {
    incr net_index
  }
  return [odb::dbNet_create $block $arbiter/eco_net_$net_index]
}
proc db_net { eco_net } {
  global net_map leaves touched
  set eco_net [node $eco_net]
  if { [dict exists $net_map $eco_net] } {
    return [dict get $net_map $eco_net]
  }
  if { [dict exists $leaves $eco_net] } {
    set net [dict get $leaves $eco_net]
  } else {
    set net [new_net]
  }
  dict set net_map $eco_net $net
  dict set touched [$net getName] 1
  return $net
}

# Driven nets: the sinks move onto the new driver's net. A base net that
# only the old logic drove keeps its name, once.
set claimed [dict create]
dict for {eco_net pins} $sinks {
  if { [dict exists $leaves $eco_net] } {
    set net [dict get $leaves $eco_net]
  } else {
    set net [[lindex $pins 0] getNet]
    if { [driver_of $net] != "" || [dict exists $claimed [$net getName]] } {
      set net [new_net]
    }
  }
  dict set claimed [$net getName] 1
  foreach iterm $pins {
    set old [$iterm getNet]
    if { $old != $net } {
      $iterm disconnect
      $iterm connect $net
      dict set touched [$old getName] 1
    }
  }
  dict set net_map $eco_net $net
  dict set touched [$net getName] 1
}

set added {}
set spares_used {}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
foreach name $logic {
  set cell   [dict get $eco_cells $name]
  set master [dict get $cell master]
  regsub {_ASAP7_75t_.*$} $master {} function
  if { [dict exists $spares $function] && [llength [dict get $spares $function]] > 0 } {
    set inst [lindex [dict get $spares $function] 0]
    dict set spares $function [lrange [dict get $spares $function] 1 end]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isInputSignal] } {
        dict set freed [$net getName] 1
        dict set touched [$net getName] 1
        $iterm disconnect
      }
    }
    lappend spares_used [$inst getName]
  } else {
    while { [$block findInst $arbiter/eco_cell_$cell_index] != "NULL" } {
      incr cell_index
    }
    if { ![dict exists $grant_cone $name] } {
      regsub {_ASAP7_75t_\w+$} $master {_ASAP7_75t_R} master
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $arbiter/eco_cell_$cell_index]
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER  { $iterm connect $vdd }
        GROUND { $iterm connect $vss }
      }
    }
    lappend added [$inst getName]
  }
  dict for {pin net} [dict get $cell pins] {
    [$inst findITerm $pin] connect [db_net $net]
  }
}
utl::info FLW 922 "[llength $added] cells added, [llength $spares_used] spare gates used, [llength $removed] cells of the base arbiter removed"

# Dead gates: drivers of the nets that lost readers, repeated up their
# fan-in. Spares are dont_touch and stay.
set swept {}
set queue [dict keys $freed]
while { [llength $queue] > 0 } {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set readers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr readers
    }
  }
  set driver [driver_of $net]
  if { $readers > 0 || $driver == "" } {
    continue
  }
  set inst [$driver getInst]
  if { [$inst isDoNotTouch] || [$inst findITerm CLK] != "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if { $other != "NULL" && ![$other isSpecial] && [$iterm isInputSignal] } {
      lappend queue [$other getName]
      dict set touched [$other getName] 1
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset touched $name
}
utl::info FLW 923 "[llength $swept] dead gates swept: $swept"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# The ECO room, which regions.tcl left as a blockage just south of the
# spine in the middle channel, is opened for the new cells.
source $::env(VOC_ROOT)/flow/top/geometry.tcl
lassign $::env(TOP_TILE_HALO) halo_x halo_y
set middle_lx [expr {[lindex $column_x 1] + $tile_width + $halo_x}]
set middle_ux [expr {[lindex $column_x 2] - $halo_x}]
set spine_ly  [expr {$south_y + $tile_height + $halo_y}]
set room {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMin] >= round($middle_lx * $dbu) && [$box xMax] <= round($middle_ux * $dbu) \
         && [$box yMax] <= round($spine_ly * $dbu) && [$box yMin] >= round(($spine_ly - 16.5) * $dbu) } {
    set room [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if { $room == "" } {
  utl::error FLW 924 "no ECO room found below the spine in the middle channel"
}
utl::info FLW 925 [format "ECO room opened: (%.2f, %.2f) to (%.2f, %.2f)" \
  {*}[lmap value $room {expr {$value / double($dbu)}}]]

# The new gates and hold buffers are placed in the room, which a region
# keeps them to while they are legalized. Left free, they went to the
# sites that the base arbiter left in the spine, where the spine's wires,
# held in place, left the router over 300 violations after six passes. Each
# starts at the mean of the pins it connects to, repeated over the new
# cells and held within the room. The region stops 1.5 um below the
# room's top: the M2 wires that cross the middle channel there (rx_data,
# tile_busy) cover the pins of its top rows, and with cells there the
# router kept 32 shorts on M2 at y 198.3 to 198.9 um (top run 16).
lassign $room window_lx window_ly window_ux window_uy
set window_uy [expr {$window_ly + ((($window_uy - $window_ly) - round(1.5 * $dbu)) / round(0.27 * $dbu)) * round(0.27 * $dbu)}]
set room_region [odb::dbRegion_create $block eco_room]
$room_region setRegionType INCLUSIVE
odb::dbBox_create $room_region $window_lx $window_ly $window_ux $window_uy
set room_group [odb::dbGroup_create $room_region eco_room]
set window_uy [expr {$window_uy - round(0.27 * $dbu)}]
proc clamp { value low high } {
  return [expr {min(max($value, $low), $high)}]
}
set new_insts [lmap name $added {$block findInst $name}]
set x0 [expr {([lindex $room 0] + [lindex $room 2]) / 2}]
set y0 [expr {([lindex $room 1] + [lindex $room 3]) / 2}]
foreach inst $new_insts {
  $inst setLocation $x0 $y0
}
for { set pass 0 } { $pass < 30 } { incr pass } {
  foreach inst $new_insts {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] == $inst } {
          continue
        }
        set place [[$other getInst] getLocation]
        set sx [expr {$sx + [clamp [lindex $place 0] $window_lx $window_ux]}]
        set sy [expr {$sy + [clamp [lindex $place 1] $window_ly $window_uy]}]
        incr n
      }
    }
    if { $n > 0 } {
      $inst setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
    }
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
  $room_group addInst $inst
}

# Only cells that are new or changed their master move. The new cells
# (the room's group) are legalized with ECO_ROOM_PADDING sites (8 where
# unset) free on each side. Their starting points lie at the room's top
# edge, towards the spine's pins, and without padding the legalizer packed
# them there: on release run 2's ECO the 127 cells filled bins of 2 by
# 1.08 um at x 434 to 440 um, y 194.9 to 198 um to 97 to 103% with about
# 90 signal pins each, while the rest of the room stayed empty, and every
# rule-check session from the first named markers among the ECO's own nets
# in that clump (M2 and M3 spacing and shorts) without converging.
proc legalize { } {
  global block cells_before room_group
  set pad [expr {[env_var_exists_and_non_empty ECO_ROOM_PADDING] ? $::env(ECO_ROOM_PADDING) : 8}]
  set padded 0
  foreach inst [$room_group getInsts] {
    dpl::set_padding_inst $inst $pad $pad
    incr padded
  }
  utl::info FLW 948 "legalization: $padded cells of the ECO room with $pad sites free on each side"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $cells_before $name] \
           && [lindex [dict get $cells_before $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst [$room_group getInsts] {
    dpl::set_padding_inst $inst 0 0
  }
}
legalize

# ---------------------------------------------------------------------------
# Timing of the new logic
# ---------------------------------------------------------------------------

# Placement estimates for the whole design until the changed nets are
# routed. Sizing and hold buffers are kept to the new cells and the pins
# they drive: everything else is dont_touch for the repair.
estimate_parasitics -placement
utl::info FLW 926 [format "after the patch, placement estimates: loop setup slack %.1f ps" [loop_slack]]
report_loop "after the patch, placement estimates"

set free_insts [dict create]
set free_nets [dict create]
foreach name [concat $added $spares_used] {
  set inst [$block findInst $name]
  dict set free_insts $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_back {}
foreach inst [$block getInsts] {
  if { ![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch] \
         && ![[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
    lappend held_back $inst
  }
}
foreach net [$block getNets] {
  if { ![dict exists $free_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_back $net
  }
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -verbose
foreach object $held_back {
  $object setDoNotTouch 0
}

# The mask registers' next state now leaves the tiles' request pins
# through fewer gates than in the base arbiter, whose hold buffers went
# with it, and the near tiles' requests reach them early at FF. Each D pin
# short of the 10 ps margin (placement estimates) gets RVT buffers in
# front until it holds, as long as its setup slack at SS stays above
# 60 ps.
set hold_cell   BUFx2_ASAP7_75t_R
set hold_margin 10.0
set hold_index  0
proc pin_slack { pin delay corner } {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
  if { $path == "" } {
    utl::error FLW 935 "no timing path to [get_full_name $pin]"
  }
  return [get_property $path slack]
}
for { set round 1 } { $round <= 8 } { incr round } {
  set inserted 0
  foreach flop $flops {
    set pin [get_pins [[dict get $flop_insts $flop] getName]/D]
    set hold [pin_slack $pin min fast]
    if { $hold >= $hold_margin } {
      continue
    }
    if { [pin_slack $pin max slow] < 60.0 } {
      utl::warn FLW 936 [format "%s: hold %.1f ps at FF left, setup too short for a buffer" [get_full_name $pin] $hold]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    while { [$block findInst $arbiter/eco_hold_$hold_index] != "NULL" } {
      incr hold_index
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name $arbiter/eco_hold_$hold_index \
      -net_name $arbiter/eco_hold_net_$hold_index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
}
foreach inst [$block getInsts] {
  if { [string match $arbiter/eco_hold_* [$inst getName]] } {
    $room_group addInst $inst
  }
}
foreach flop $flops {
  set pin [get_pins [[dict get $flop_insts $flop] getName]/D]
  utl::info FLW 937 [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" [get_full_name $pin] \
    [pin_slack $pin max slow] [pin_slack $pin min fast]]
}

legalize
foreach inst [$room_group getInsts] {
  $room_group removeInst $inst
}
odb::dbGroup_destroy $room_group
odb::dbRegion_destroy $room_region
estimate_parasitics -placement
set loop_patched [loop_slack]
utl::info FLW 927 [format "after sizing and hold buffers, placement estimates: loop setup slack %.1f ps" $loop_patched]
report_loop "ECO, placement estimates"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

set resized {}
set moved {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { ![dict exists $cells_before $name] } {
    lappend new_cells $name
  } else {
    lassign [dict get $cells_before $name] master place orient
    if { $master != [lindex $now 0] } {
      lappend resized $name
    }
    if { $place != [lindex $now 1] || $orient != [lindex $now 2] } {
      lappend moved $name
    }
  }
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $now \
         || $name in $spares_used } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] 1
      }
    }
  }
}
# The nets of the cells beside a new, rewired or resized cell are routed
# again too, so that the router can make room at their pins (the spine and
# the room are dense, and with every neighbour held the router kept over
# 200 violations). Clock nets and nets longer than 30 um stay as they are.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] || $name in $spares_used \
         || [lindex [dict get $cells_before $name] 0] != [[$inst getMaster] getName] } {
    set box [$inst getBBox]
    lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set reach_x [expr {round(1.0 * $dbu)}]
set reach_y [expr {round(0.27 * $dbu)}]
set limit   [expr {round(30.0 * $dbu)}]
set area_lx [expr {[tcl::mathfunc::min {*}[lmap box $changed {lindex $box 0}]] - $reach_x}]
set area_ly [expr {[tcl::mathfunc::min {*}[lmap box $changed {lindex $box 1}]] - $reach_y}]
set area_ux [expr {[tcl::mathfunc::max {*}[lmap box $changed {lindex $box 2}]] + $reach_x}]
set area_uy [expr {[tcl::mathfunc::max {*}[lmap box $changed {lindex $box 3}]] + $reach_y}]
set neighbours 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x0 y0
  if { $x0 > $area_ux || $y0 > $area_uy || [[$inst getMaster] getType] != "CORE" } {
    continue
  }
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  if { $ux < $area_lx || $uy < $area_ly } {
    continue
  }
  set near 0
  foreach other $changed {
    lassign $other olx oly oux ouy
    if { $ux >= $olx - $reach_x && $lx <= $oux + $reach_x && $uy >= $oly - $reach_y && $ly <= $ouy + $reach_y } {
      set near 1
      break
    }
  }
  if { !$near } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" \
           || [dict exists $touched [$net getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    if { [llength [$net getBTerms]] == 0 \
           && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= $limit \
           && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $limit } {
      dict set touched [$net getName] 1
      incr neighbours
    }
  }
}
utl::info FLW 939 "$neighbours nets of neighbouring cells routed again"

# A rerouted net that ran REPAIR_KEEP_UPPER_UM um or more on M5 to M7 keeps
# to those layers (REPAIR_UPPER_LIST, as in the base's third repair round,
# flow/route_repair.tcl section 7): there, three 205 um beat nets rerouted
# as neighbours went from M7 to M3 and setup fell by 68 ps.
set upper_names {}
if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] } {
  file delete $::env(REPAIR_UPPER_LIST)
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    dict unset touched $name
    continue
  }
  if { [$net getWire] != "NULL" } {
    if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] && [env_var_exists_and_non_empty REPAIR_KEEP_UPPER_UM] \
           && [$net getSigType] eq "SIGNAL" } {
      set upper_length 0
      set walker [odb::dbWirePathItr]
      $walker begin [$net getWire]
      set path [odb::dbWirePath]
      set piece [odb::dbWirePathShape]
      while { [$walker getNextPath $path] } {
        while { [$walker getNextShape $piece] } {
          set shape [odb::dbWirePathShape_shape_get $piece]
          if { ![$shape isVia] && [[$shape getTechLayer] getName] in {M5 M6 M7} } {
            incr upper_length [expr {max([$shape getDX], [$shape getDY])}]
          }
        }
      }
      if { $upper_length >= $::env(REPAIR_KEEP_UPPER_UM) * [$block getDbUnitsPerMicron] } {
        lappend upper_names $name
      }
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] } {
  set out [open $::env(REPAIR_UPPER_LIST) w]
  foreach name $upper_names {
    puts $out $name
  }
  close $out
  utl::info FLW 856 "[llength $upper_names] rerouted nets with $::env(REPAIR_KEEP_UPPER_UM) um or more on M5 to M7 keep to M5 and up"
}
utl::info FLW 928 "[dict size $touched] nets to route, $destroyed wires removed"

# A detailed route of the whole top, even with every other wire kept,
# passes over every gcell and took over 15 GB within two minutes of its
# first pass on top run 16's database. Every routed net that the ECO does
# not touch is therefore made special for the routers, with its wires
# copied as special wires: both routers then see it as fixed metal of its
# own net and route only the touched nets. Its own wires are detached
# meanwhile, because the detailed router rewrites the wires of every net
# that it reads (held this way but attached, all 24,196 lost theirs), and
# are attached again once the copies go. Its global routing guides are
# dropped, since the detailed router would read them.
proc hold_net { net } {
  set swire [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { [$shape isVia] } {
        set point [odb::dbWirePathShape_point_get $piece]
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $net clearGuides
  $net setSpecial
  set wire [$net getWire]
  $wire detach
  return $wire
}
set held [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $touched [$net getName]] } {
    continue
  }
  dict set held [$net getName] [list $net [hold_net $net]]
}
utl::info FLW 938 "[dict size $held] nets held as special wires for routing"

proc release_net { net } {
  global held
  if { ![dict exists $held [$net getName]] } {
    return 0
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  [lindex [dict get $held [$net getName]] 1] attach $net
  dict unset held [$net getName]
  return 1
}

# Global routing with the flow's layers (M8 in the stack at no capacity)
# and settings, then detailed routing within M7, in rounds of at most ten
# passes. After a round that leaves violations, every held net that a
# violation names is released and loses its wires, and the next round
# routes it again (kept, its wires and the global router's new guides did
# not match, DRT-0218). A pin without access point (DRT-1231)
# stops the router: every net of the named pin's cell then loses its
# wires. At most four rounds are run.
# The base's access points go: the router writes its own back at its end,
# and with the base's still in place it stopped there on a double free in
# dbITerm::setAccessPoint (top run 16's database, after the old arbiter's
# cells were removed).
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# The touched nets are routed at twice the spacing on REPAIR_HELD_SPACING
# where set (as in flow/route_held.tcl): the router keeps a net's spacing
# from held metal but not the end-of-line and corner rules. The rule is
# taken off once they are routed.
set spaced {}
if { [env_var_exists_and_non_empty REPAIR_HELD_SPACING] } {
  if { [$block findNonDefaultRule held_spacing] == "NULL" } {
    create_ndr -name held_spacing -spacing [list $::env(REPAIR_HELD_SPACING) *2]
  }
  set rule [$block findNonDefaultRule held_spacing]
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] == "NULL" \
           && [$net getSigType] ni {POWER GROUND} } {
      $net setNonDefaultRule $rule
      lappend spaced $net
    }
  }
  utl::info FLW 895 "[llength $spaced] touched nets routed at twice the spacing on $::env(REPAIR_HELD_SPACING)"
}

set grt_args $::env(GLOBAL_ROUTE_ARGS)
if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
  lappend grt_args -resistance_aware
}
set drc_file $::env(REPORTS_DIR)/5_2_eco_drc.rpt
set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
set violations -1
# With REPAIR_ROUTED_LIST (make top-eco) one round only: the nets that its
# violations name lose their wires and the sessions that follow
# (flow/route_unrouted.tcl) route them, each in a session of its own. A
# second detailed route in the same session stopped on DRT-0053
# (updateGCWorker cannot find frNet) on the ECO of the third repair round's
# top, as it had on top run 17's repair round.
set eco_rounds [expr {[env_var_exists_and_non_empty REPAIR_ROUTED_LIST] ? 1 : 4}]
for { set round 1 } { $round <= $eco_rounds } { incr round } {
  set routing_started [clock seconds]
  source $::env(VOC_ROOT)/flow/top/layer_rc.tcl
  set upper {}
  foreach name $upper_names {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] == "NULL" && [$net getSigType] eq "SIGNAL" } {
      $net setSigType CLOCK
      lappend upper $net
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_2_eco_congestion.rpt {*}$grt_args
  foreach net $upper {
    $net setSigType SIGNAL
  }
  utl::info FLW 929 "round $round, global route: [elapsed $routing_started]"
  source $::env(VOC_ROOT)/flow/top/eco_route_layers.tcl
  set detailed_started [clock seconds]
  file delete $drc_file
  set route_args [list -output_drc $drc_file -verbose 1 -droute_end_iter 9]
  if { [catch { detailed_route {*}$route_args } message] } {
    if { ![string match *DRT-1231* $message] } {
      utl::error FLW 933 "detailed routing stopped: $message"
    }
    after 2000
    set in [open $log_file]
    set text [read $in]
    close $in
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
      if { $inst == "NULL" } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        release_net $net
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] 1
      }
    }
    utl::warn FLW 934 "round $round stopped on DRT-1231: the named cells' nets lose their wires"
    continue
  }
  file copy -force $drc_file $::env(REPORTS_DIR)/5_2_eco_drc_round_$round.rpt
  set in [open $drc_file]
  set text [read $in]
  close $in
  set violations [regexp -all {violation type:} $text]
  utl::info FLW 930 "round $round, detailed route: [elapsed $detailed_started], $violations violations"
  if { $violations == 0 } {
    break
  }
  set released 0
  foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if { $net != "NULL" && [release_net $net] } {
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] 1
        incr released
      }
    }
  }
  utl::info FLW 942 "round $round: $released held nets named by a violation released"
  if { $released == 0 } {
    break
  }
}

foreach pair [dict values $held] {
  release_net [lindex $pair 0]
}
foreach net $spaced {
  $net setNonDefaultRule NULL
}
set unrouted {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" \
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] } {
    utl::info FLW 879 "[llength $unrouted] nets left without wires for the sessions: [lrange $unrouted 0 19]"
  } else {
    write_db $results/5_2_route_unrouted.odb
    utl::error FLW 931 "[llength $unrouted] nets left unrouted after the ECO's detailed routing: [lrange $unrouted 0 19]"
  }
}

write_db $results/5_2_route.odb
write_sdc -no_timestamp $results/5_1_grt.sdc

# The nets routed here, for the rule check that follows in sessions of its
# own (flow/route_unrouted.tcl, REPAIR_ROUTED_LIST): the router does not
# hold a routed net to end-of-line and corner rules against a held one, and
# sign-off's routing check found 59 such markers on the ECO of top run 17.
if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] } {
  file delete $::env(REPAIR_ROUTED_LIST).keepout $::env(REPAIR_ROUTED_LIST).spots
  set out [open $::env(REPAIR_ROUTED_LIST) w]
  set last [open $::env(REPAIR_ROUTED_LIST).last w]
  foreach name [lsort [dict keys $touched]] {
    puts $out $name
    puts $last $name
  }
  close $out
  close $last
  utl::info FLW 899 "[dict size $touched] routed nets listed in $::env(REPAIR_ROUTED_LIST)"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------


set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set was [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : "new"}]
  if { $was != [wire_key $net] } {
    lappend rerouted $name
  }
}

set out [open $rpt_file w]
puts $out "ECO: level priority in the result bus arbiter"
puts $out ""
puts $out [format "%-34s %s" "base database" $results/6_base.odb]
puts $out [format "%-34s %d" "cells added" [llength $new_cells]]
puts $out [format "%-34s %d" "spare gates used" [llength $spares_used]]
puts $out [format "%-34s %d" "cells moved" [llength $moved]]
puts $out [format "%-34s %d" "cells resized" [llength $resized]]
puts $out [format "%-34s %d" "cells removed" [expr {[llength $removed] + [llength $swept]}]]
puts $out [format "%-34s %d" "nets rerouted" [llength $rerouted]]
puts $out [format "%-34s %d" "detailed route violations" $violations]
puts $out [format "%-34s %.1f ps before, %.1f ps after" "loop setup slack, estimates" $loop_before $loop_patched]
puts $out [format "%-34s %s" "run time" [elapsed $started]]
foreach {title names} [list added $new_cells "spare gates used" $spares_used moved $moved \
                           resized $resized removed [concat $removed $swept] "nets rerouted" $rerouted] {
  puts $out ""
  puts $out "$title:"
  foreach name [lsort $names] {
    puts $out "  $name"
  }
}
close $out
utl::info FLW 932 [format "ECO done in %s: %d added, %d spares, %d moved, %d resized, %d removed, %d nets rerouted" \
  [elapsed $started] [llength $new_cells] [llength $spares_used] [llength $moved] [llength $resized] \
  [expr {[llength $removed] + [llength $swept]}] [llength $rerouted]]
