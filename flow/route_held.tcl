# ===========================================================================
# route_held.tcl  Routing of some nets with every other net held as fixed metal
# ===========================================================================

# Sourced by flow/route_repair.tcl and flow/route_unrouted.tcl. A detailed
# route of the whole top, even with every other wire kept, walks every
# gcell in each of its first two passes (about 35 minutes each on top run
# 17), and a pin without access point found in the third pass (DRT-1231,
# the SE pin of an untouched register) started it over, twice. As in the
# ECO's script (flow/top/eco.tcl), every routed net that is not to be
# routed is made special for the routers, its wires copied as special
# wires and its own wires detached, so that both routers see it as fixed
# metal and route only the nets without wires; its wires are attached
# again at the end. Global and detailed routing run once, with the layers
# of REPAIR_GRT_SETUP and REPAIR_DRT_SETUP (scripts sourced before each):
# a second detailed route in the same session stopped on DRT-0053
# (updateGCWorker cannot find frNet) on top run 17. Each net that a
# remaining violation names, and every net of a cell whose pin had no
# access point, therefore loses its wires, and a fresh session
# (flow/route_unrouted.tcl) routes them with all else held.
#
# route_held returns the number of violations left (-1 when the router
# stopped on DRT-1231) and leaves the named nets without wires. The names
# of the nets that it routes are added to REPAIR_ROUTED_LIST, where set.
#
# The router does not hold a routed net to every rule against a held one:
# end-of-line keep-out and corner spacing are not checked against special
# wires. Sign-off's routing check found 62 such markers between rerouted
# and held nets on the top's repair round (run 17) and 59 on the ECO, where
# the router had reported none. rule_check (below) therefore runs the
# router's own rule check (drt::check_drc) around those nets, with every
# net a regular net again, in a session of its own, and every net named by
# a marker that also names a net of REPAIR_ROUTED_LIST, and another net,
# loses its wires for the next held routing (flow/route_unrouted.tcl).

proc held_copy { net } {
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

# Length in um of a net's wires on M5, M6 and M7
proc held_upper_um { net } {
  set length 0
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { ![$shape isVia] && [[$shape getTechLayer] getName] in {M5 M6 M7} } {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc held_release { net } {
  global route_held_nets
  if { ![dict exists $route_held_nets [$net getName]] } {
    return 0
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  [lindex [dict get $route_held_nets [$net getName]] 1] attach $net
  dict unset route_held_nets [$net getName]
  return 1
}

proc held_unroute { net } {
  held_release $net
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

proc route_held { label } {
  global route_held_nets
  set block [ord::get_db_block]
  set route_held_nets [dict create]
  set to_route 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr to_route
      }
      continue
    }
    dict set route_held_nets [$net getName] [list $net [held_copy $net]]
  }
  utl::info FLW 956 "$label: [dict size $route_held_nets] nets held as special wires, $to_route to route"
  if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] } {
    set out [open $::env(REPAIR_ROUTED_LIST) a]
    set last [open $::env(REPAIR_ROUTED_LIST).last a]
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] == "NULL" \
             && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        puts $out [$net getName]
        puts $last [$net getName]
      }
    }
    close $out
    close $last
  }
  # REPAIR_HELD_SPACING (a layer range such as M2:M7): each net to route
  # that has no rule of its own is routed at twice the spacing on those
  # layers, and the rule is taken off again once it is routed. The router
  # keeps a net's spacing from held metal, but not the end-of-line and
  # corner rules: on top run 17's first repair round, each rule-check
  # session and the routing of the nets that it named left 64, then 45,
  # markers between the rerouted nets and held ones.
  set spaced {}
  if { [env_var_exists_and_non_empty REPAIR_HELD_SPACING] } {
    if { [$block findNonDefaultRule held_spacing] == "NULL" } {
      create_ndr -name held_spacing -spacing [list $::env(REPAIR_HELD_SPACING) *2]
    }
    set rule [$block findNonDefaultRule held_spacing]
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getNonDefaultRule] == "NULL" \
             && [$net getSigType] ni {POWER GROUND} \
             && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        $net setNonDefaultRule $rule
        lappend spaced $net
      }
    }
    utl::info FLW 894 "$label: [llength $spaced] nets routed at twice the spacing on $::env(REPAIR_HELD_SPACING)"
  }
  # The spots of earlier rule-check markers (rule_check below) are kept
  # out of this routing by obstructions on their layers, taken off again
  # at the end.
  set keepouts {}
  if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] && [file exists $::env(REPAIR_ROUTED_LIST).keepout] } {
    set dbu [$block getDbUnitsPerMicron]
    set in [open $::env(REPAIR_ROUTED_LIST).keepout]
    foreach line [split [read $in] "\n"] {
      if { [llength $line] != 5 } {
        continue
      }
      lassign $line layer_name kx0 ky0 kx1 ky1
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if { $layer == "NULL" } {
        utl::error FLW 896 "keep-out on unknown layer $layer_name"
      }
      lappend keepouts [odb::dbObstruction_create $block $layer [expr {round($kx0 * $dbu)}] [expr {round($ky0 * $dbu)}] \
                          [expr {round($kx1 * $dbu)}] [expr {round($ky1 * $dbu)}]]
    }
    close $in
    utl::info FLW 888 "$label: [llength $keepouts] rule-check spots kept out"
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
  if { [env_var_equals ENABLE_RESISTANCE_AWARE 1] } {
    lappend grt_args -resistance_aware
  }
  # REPAIR_CRITICAL_PERCENT: the share of the routed nets whose layers the
  # global router assigns by resistance. With the flow's tenth, taken here
  # from the few nets being routed, the top's repair round put its bay
  # repeaters' nets on M3 along the spine (115 um of M3 and 38 um of M2
  # behind repair_bay_8, 369.8 ps of slew at sign-off, top run 17).
  if { [env_var_exists_and_non_empty REPAIR_CRITICAL_PERCENT] } {
    set at [lsearch -exact $grt_args -critical_nets_percentage]
    if { $at >= 0 } {
      set grt_args [lreplace $grt_args $at [expr {$at + 1}]]
    }
    lappend grt_args -critical_nets_percentage $::env(REPAIR_CRITICAL_PERCENT)
  }
  set drc_file $::env(REPORTS_DIR)/5_route_repair_drc_$label.rpt
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set started [clock seconds]
  if { [env_var_exists_and_non_empty REPAIR_GRT_SETUP] } {
    source $::env(REPAIR_GRT_SETUP)
  }
  # REPAIR_UPPER_LIST (written by flow/route_repair.tcl): the nets in it
  # that are routed here take the clock nets' layer range in global routing
  # (set_routing_layers -clock in REPAIR_GRT_SETUP; the global router gives
  # it to a net of type CLOCK that drives no register clock pin), and are
  # signal nets again before detailed routing, which follows their guides.
  # On the second round of top run 17 the nets to and from the bays in the
  # middle channel ran 100 to 200 um on M3 (36 ohm/um in the platform's
  # table, 19 on M5 and 13 on M7): 330 to 478 ps of slew at sign-off.
  set upper {}
  if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] && [file exists $::env(REPAIR_UPPER_LIST)] } {
    set in [open $::env(REPAIR_UPPER_LIST)]
    foreach name [lsort -unique [split [read $in] "\n"]] {
      set net [$block findNet $name]
      if { $name eq "" || $net == "NULL" } {
        continue
      }
      if { ![$net isSpecial] && [$net getWire] == "NULL" && [$net getSigType] eq "SIGNAL" } {
        $net setSigType CLOCK
        lappend upper $net
      }
    }
    close $in
    utl::info FLW 869 "$label: [llength $upper] nets routed on the clock nets' layers in global routing"
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair_$label.rpt {*}$grt_args
  foreach net $upper {
    $net setSigType SIGNAL
  }
  if { [env_var_exists_and_non_empty REPAIR_DRT_SETUP] } {
    source $::env(REPAIR_DRT_SETUP)
  }
  file delete $drc_file
  set unrouted 0
  if { [catch { detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 9 } message] } {
    if { ![string match *DRT-1231* $message] } {
      utl::error FLW 955 "detailed routing stopped: $message"
    }
    after 2000
    set in [open $log_file]
    set text [read $in]
    close $in
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set pin_name [string map {\\ {}} $pin_name]
      set pin [get_pins -quiet $pin_name]
      if { $pin == {} } {
        utl::warn FLW 949 "pin $pin_name not found"
        continue
      }
      foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          held_unroute $net
          incr unrouted
        }
      }
    }
    set violations -1
  } else {
    set in [open $drc_file]
    set text [read $in]
    close $in
    set violations [regexp -all {violation type:} $text]
    foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
      # A violation against the supply's metal by a net with the clock
      # tree's non-default rule (twice the spacing) loses that rule: on the
      # third round of top run 17 the root net of a spine tap's tree,
      # rerouted beside a new delay buffer, kept one M3 spacing violation
      # against the VSS via shapes 0.11 um from its buffers' A pins in seven
      # sessions in a row. The net is some 20 um long; the rule of a
      # widened net (repair_wide) stays.
      set supply 0
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if { $net != "NULL" && [$net getSigType] in {POWER GROUND} } {
          set supply 1
        }
      }
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if { $net != "NULL" } {
          if { $supply && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] != "NULL" \
                 && ![string match repair_wide* [[$net getNonDefaultRule] getName]] } {
            utl::warn FLW 858 "$label: net [$net getName] loses its non-default rule [[$net getNonDefaultRule] getName] after a violation against the supply"
            $net setNonDefaultRule NULL
          }
          held_unroute $net
          incr unrouted
        }
      }
    }
  }
  foreach pair [dict values $route_held_nets] {
    held_release [lindex $pair 0]
  }
  foreach net $spaced {
    $net setNonDefaultRule NULL
  }
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  utl::info FLW 953 [format "%s: global and detailed route %.1f min, %d violations, %d nets named by them left without wires" \
    $label [expr {([clock seconds] - $started) / 60.0}] $violations $unrouted]
  return $violations
}

# rule_check: the router's rule check around the listed nets, every net a
# regular net. Returns the number of markers that name a net of
# REPAIR_ROUTED_LIST; every regular net that such a marker names loses its
# wires and joins the list. Markers among nets that this stage did not route
# are left as the routed database had them (top run 17 has such markers, and
# sign-off's routing check passed it). The report goes to
# REPORTS_DIR/5_route_rule_check_LABEL.rpt.
proc rule_check { label } {
  set block [ord::get_db_block]
  if { ![env_var_exists_and_non_empty REPAIR_ROUTED_LIST] || ![file exists $::env(REPAIR_ROUTED_LIST)] } {
    utl::error FLW 908 "rule_check needs REPAIR_ROUTED_LIST, the nets that the held routing routed"
  }
  set routed [dict create]
  set in [open $::env(REPAIR_ROUTED_LIST)]
  foreach name [split [read $in] "\n"] {
    if { $name ne "" } {
      dict set routed $name 1
    }
  }
  close $in
  # The check covers the box around every wire of the nets routed since
  # the last check (REPAIR_ROUTED_LIST.last, to which each held routing
  # adds, and which the check empties; the whole list where it is
  # missing), 2 um wider: only their wires changed. The router's check of
  # the whole top took 32 GB (7.0 min). (Overwritten by each routing, the
  # file once named only the last of five routings in a row.)
  set recent $routed
  if { [file exists $::env(REPAIR_ROUTED_LIST).last] } {
    set recent [dict create]
    set in [open $::env(REPAIR_ROUTED_LIST).last]
    foreach name [split [read $in] "\n"] {
      if { $name ne "" } {
        dict set recent $name 1
      }
    }
    close $in
  }
  # Each net's box, 2 um wider, and the box around them all
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set net_boxes {}
  dict for {name flag} $recent {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      continue
    }
    set nx0 1e15
    set ny0 1e15
    set nx1 -1e15
    set ny1 -1e15
    set walker [odb::dbWirePathItr]
    $walker begin [$net getWire]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $piece] } {
        set shape [odb::dbWirePathShape_shape_get $piece]
        set nx0 [expr {min($nx0, [$shape xMin])}]
        set ny0 [expr {min($ny0, [$shape yMin])}]
        set nx1 [expr {max($nx1, [$shape xMax])}]
        set ny1 [expr {max($ny1, [$shape yMax])}]
      }
    }
    if { $nx1 >= $nx0 } {
      lappend net_boxes [list [expr {max([$die xMin], int($nx0) - $margin)}] [expr {max([$die yMin], int($ny0) - $margin)}] \
                              [expr {min([$die xMax], int($nx1) + $margin)}] [expr {min([$die yMax], int($ny1) + $margin)}]]
    }
  }
  if { $net_boxes == {} } {
    utl::error FLW 909 "rule_check: no wire of the [dict size $recent] nets routed last"
  }
  set x0 [tcl::mathfunc::min {*}[lmap b $net_boxes {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $net_boxes {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $net_boxes {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $net_boxes {lindex $b 3}]]
  set box [list $x0 $y0 $x1 $y1]
  # The check runs window by window (REPAIR_CHECK_WINDOW_UM square, on a
  # grid over the box, each window 2 um wider than its cell of the grid),
  # only where a net's box reaches: the router's check of the whole top
  # took 32 GB (7.0 min), beside which a sign-off run was ended by the
  # out-of-memory killer, and a window of 220 um took 21.7 GB (ended by
  # the same killer beside a sign-off run). A marker that two windows both
  # find is counted once.
  set window_um 110
  if { [env_var_exists_and_non_empty REPAIR_CHECK_WINDOW_UM] } {
    set window_um $::env(REPAIR_CHECK_WINDOW_UM)
  }
  set step [expr {int($window_um * [$block getDbUnitsPerMicron])}]
  set windows {}
  for {set wx $x0} {$wx < $x1} {incr wx $step} {
    for {set wy $y0} {$wy < $y1} {incr wy $step} {
      set w [list [expr {max($x0, $wx - $margin)}] [expr {max($y0, $wy - $margin)}] \
                  [expr {min($x1, $wx + $step + $margin)}] [expr {min($y1, $wy + $step + $margin)}]]
      foreach b $net_boxes {
        if { [lindex $b 0] <= [lindex $w 2] && [lindex $b 2] >= [lindex $w 0] \
               && [lindex $b 1] <= [lindex $w 3] && [lindex $b 3] >= [lindex $w 1] } {
          lappend windows $w
          break
        }
      }
    }
  }
  set report $::env(REPORTS_DIR)/5_route_rule_check_$label.rpt
  file delete $report
  set started [clock seconds]
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 900 "$label: rule check over ([join [lmap v $box {format %.1f [expr {$v / double($dbu)}]}] {, }]) um in [llength $windows] windows of $window_um um"
  set seen [dict create]
  set text ""
  set index 0
  foreach w $windows {
    incr index
    set part $report.window_$index
    file delete $part
    drt::check_drc -box $w -output_file $part -marker_name rule_check_${label}_$index
    if { ![file exists $part] } {
      utl::error FLW 907 "the rule check wrote no report $part"
    }
    set in [open $part]
    set part_text [read $in]
    close $in
    file delete $part
    set starts [regexp -all -indices -inline {violation type:} $part_text]
    if { [regexp -all {srcs:} $part_text] != [llength $starts] } {
      utl::error FLW 906 "rule check report $part: [llength $starts] markers but [regexp -all {srcs:} $part_text] source lines"
    }
    set bounds [lmap m $starts {lindex $m 0}]
    lappend bounds [string length $part_text]
    for {set i 0} {$i < [llength $starts]} {incr i} {
      set entry [string range $part_text [lindex $bounds $i] [expr {[lindex $bounds [expr {$i + 1}]] - 1}]]
      set entry "[string trimright $entry]\n"
      if { ![dict exists $seen $entry] } {
        dict set seen $entry 1
        append text $entry
      }
    }
  }
  set out [open $report w]
  puts -nonewline $out $text
  close $out
  close [open $::env(REPAIR_ROUTED_LIST).last w]
  set markers [regexp -all {violation type:} $text]
  set named 0
  set single 0
  set unrouted [dict create]
  set kinds [dict create]
  set keepouts {}
  set spots {}
  set new_spots {}
  if { [file exists $::env(REPAIR_ROUTED_LIST).spots] } {
    set in [open $::env(REPAIR_ROUTED_LIST).spots]
    foreach line [split [read $in] "\n"] {
      if { [llength $line] == 3 } {
        lappend spots $line
      }
    }
    close $in
  }
  set entries [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  if { [llength $entries] != 8 * $markers } {
    utl::error FLW 906 "rule check report $report: $markers markers but [expr {[llength $entries] / 8}] read with their sources, box and layer"
  }
  foreach {match kind sources bx0 by0 bx1 by1 layer} $entries {
    set nets {}
    # the names as the database holds them (drawn\[41\]), as the
    # report writes them and as REPAIR_ROUTED_LIST lists them
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend nets [string range $source 4 end]
    }
    set ours 0
    foreach name $nets {
      if { [dict exists $routed $name] } {
        set ours 1
      }
    }
    if { !$ours } {
      continue
    }
    # A marker that names one net only (an end-of-line or spacing marker
    # against the net's own shapes or a cell's pins) is reported and left:
    # the same check finds 71 such markers in the north margin of top run
    # 17, whose routing sign-off's check passed, and rerouting such a net
    # (u_scheduler/_0402_ on run 17's first round) gave the same marker
    # again.
    if { [llength [lsort -unique $nets]] < 2 } {
      dict incr kinds "$kind/1 left"
      incr single
      continue
    }
    incr named
    dict incr kinds "$kind/[llength $nets]"
    # Only the nets that this stage routed lose their wires; a held
    # partner keeps its own, and the marker's spot, 40 nm wider, is kept
    # out of the next routings on its layer (REPAIR_ROUTED_LIST.keepout),
    # so that the rerouted net cannot come back to it. Rerouting both
    # nets of each marker left two to four new corner-spacing markers on
    # M3 a session among the rx_data wires beside the spine (top run 17,
    # first round, eight sessions), and rerouting every net within 1 um
    # of the markers as well (307 nets) gave 71 new ones.
    # On M1 and M2, where the cells' pins are reached, no spot is kept out
    # (a kept-out spot on M2 beside the spine left u_bus_centre/net3075
    # with a spacing violation against it in three sessions running), and
    # the held partner is rerouted too: with the partner held, the same
    # two M2 markers came back at the same spot in three sessions.
    set both [expr {$layer in {M1 M2}}]
    if { !$both } {
      lappend keepouts [list $layer [expr {$bx0 - 0.04}] [expr {$by0 - 0.04}] [expr {$bx1 + 0.04}] [expr {$by1 + 0.04}]]
    }
    # An M1 or M2 marker within 0.5 um of one that an earlier check found
    # gives its nets twice the spacing on M2 and M3 (rule repair_spaced)
    # for their next routing and after: on the third round of top run 17
    # one corner-spacing marker between u_sampler/_1366_, _1370_ and
    # _1371_ came back at (209.8, 405.7) um in six checks running, with
    # both nets rerouted each time.
    set repeat 0
    if { $both } {
      set cx [expr {($bx0 + $bx1) / 2.0}]
      set cy [expr {($by0 + $by1) / 2.0}]
      foreach spot $spots {
        lassign $spot slayer sx sy
        if { $slayer eq $layer && abs($sx - $cx) < 0.5 && abs($sy - $cy) < 0.5 } {
          set repeat 1
        }
      }
      lappend new_spots [list $layer $cx $cy]
    }
    foreach name $nets {
      set net [$block findNet $name]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} \
             || (!$both && ![dict exists $routed $name]) } {
        continue
      }
      if { [$net getWire] != "NULL" } {
        # a held partner that ran far on M5 to M7 keeps to those layers
        # (REPAIR_KEEP_UPPER_UM, as in flow/route_repair.tcl section 7)
        if { [env_var_exists_and_non_empty REPAIR_UPPER_LIST] && [env_var_exists_and_non_empty REPAIR_KEEP_UPPER_UM] \
               && [$net getSigType] eq "SIGNAL" && [held_upper_um $net] >= $::env(REPAIR_KEEP_UPPER_UM) } {
          set out [open $::env(REPAIR_UPPER_LIST) a]
          puts $out $name
          close $out
        }
        odb::dbWire_destroy [$net getWire]
      }
      if { $repeat && [$net getNonDefaultRule] == "NULL" } {
        if { [$block findNonDefaultRule repair_spaced] == "NULL" } {
          create_ndr -name repair_spaced -spacing {M2:M3 *2}
        }
        assign_ndr -ndr repair_spaced -net $name
        utl::warn FLW 857 "$label: net $name at a marker that came back on $layer: routed at twice the spacing on M2 and M3"
      }
      dict set unrouted $name 1
    }
  }
  if { $new_spots != {} } {
    set out [open $::env(REPAIR_ROUTED_LIST).spots a]
    foreach spot $new_spots {
      puts $out $spot
    }
    close $out
  }
  if { [regexp -all {srcs:} $text] != $markers } {
    utl::error FLW 906 "rule check report $report: $markers markers but [regexp -all {srcs:} $text] source lines"
  }
  if { $keepouts != {} } {
    set out [open $::env(REPAIR_ROUTED_LIST).keepout a]
    foreach box $keepouts {
      puts $out $box
    }
    close $out
  }
  if { [dict size $unrouted] > 0 } {
    set out [open $::env(REPAIR_ROUTED_LIST) a]
    foreach name [dict keys $unrouted] {
      if { ![dict exists $routed $name] } {
        puts $out $name
      }
    }
    close $out
  }
  utl::info FLW 905 [format "%s: rule check %.1f min, %d markers, %d naming a routed net and another, %d a routed net alone (%s), %d routed nets lose their wires, %d keep-out boxes" \
    $label [expr {([clock seconds] - $started) / 60.0}] $markers $named $single \
    [join [lmap {k v} $kinds {format "%s %d" $k $v}] ", "] [dict size $unrouted] [llength $keepouts]]
  return $named
}
