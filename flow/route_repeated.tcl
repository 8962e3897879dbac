# ===========================================================================
# route_repeated.tcl  Global-route setup of a held routing: the neighbours of
#                     a violation that held routings left again and again
# ===========================================================================

# Sourced by route_held (flow/route_held.tcl) as REPAIR_GRT_SETUP, inside
# that procedure, once every routed net is held as special wires and before
# global routing. It first sources REPAIR_GRT_LAYERS (the layer settings).
#
# A held routing routes only the nets without wires, against fixed metal.
# Where it leaves a violation between two of them that no held net's move
# would cure, the next session unroutes the same two nets, routes them
# against the same metal and leaves the same violation: the first repair
# round of release run 2 left one M2 spacing violation between
# u_ahb_slave/_1083_ and u_ahb_slave/_1618_ in sessions 34 to 38, with
# reports equal to the byte. So when the reports of the last two held
# routings of this stage (REPORTS_DIR/5_route_repair_drc_PREFIX_N.rpt,
# where this session is PREFIX_N+1 or later) are equal and not empty, every
# held signal net without a rule of its own, spanning at most 30 um, that
# has a wire within 2 um of a violation's box, on its layer or the one
# above or below, loses its wires and is routed in this session too. Its
# name joins REPAIR_ROUTED_LIST, so the next rule check covers it.
#
# Variables of route_held used here: label, block, route_held_nets.

if { [env_var_exists_and_non_empty REPAIR_GRT_LAYERS] } {
  source $::env(REPAIR_GRT_LAYERS)
}

if { [regexp {^(.*)_([0-9]+)$} $label -> repeated_prefix repeated_session] } {
  set repeated_texts {}
  foreach back {1 2} {
    set file $::env(REPORTS_DIR)/5_route_repair_drc_${repeated_prefix}_[expr {$repeated_session - $back}].rpt
    if { [file exists $file] && [file size $file] > 0 } {
      set in [open $file]
      lappend repeated_texts [read $in]
      close $in
    }
  }
  if { [llength $repeated_texts] == 2 && [lindex $repeated_texts 0] eq [lindex $repeated_texts 1] } {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(2.0 * $dbu)}]
    set span [expr {round(30.0 * $dbu)}]
    set spots {}
    set text [lindex $repeated_texts 0]
    foreach {match x0 y0 x1 y1 layer_name} \
        [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if { $layer == "NULL" } {
        utl::error FLW 835 "$label: violation on unknown layer $layer_name"
      }
      lappend spots [list [$layer getRoutingLevel] \
                       [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                       [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
    if { [llength $spots] != [regexp -all {violation type:} $text] } {
      utl::error FLW 835 "$label: [regexp -all {violation type:} $text] violations repeated, [llength $spots] boxes read"
    }
    set released {}
    foreach name [dict keys $route_held_nets] {
      set net [lindex [dict get $route_held_nets $name] 0]
      if { [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] != "NULL" } {
        continue
      }
      set near 0
      set nx0 1e15
      set ny0 1e15
      set nx1 -1e15
      set ny1 -1e15
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          set nx0 [expr {min($nx0, [$box xMin])}]
          set ny0 [expr {min($ny0, [$box yMin])}]
          set nx1 [expr {max($nx1, [$box xMax])}]
          set ny1 [expr {max($ny1, [$box yMax])}]
          if { $near || [$box isVia] } {
            continue
          }
          set level [[$box getTechLayer] getRoutingLevel]
          foreach spot $spots {
            lassign $spot spot_level sx0 sy0 sx1 sy1
            if { abs($level - $spot_level) <= 1 && [$box xMax] >= $sx0 && [$box xMin] <= $sx1 \
                   && [$box yMax] >= $sy0 && [$box yMin] <= $sy1 } {
              set near 1
              break
            }
          }
        }
      }
      if { $near && $nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span } {
        lappend released $net
      }
    }
    set names {}
    foreach net $released {
      held_unroute $net
      lappend names [$net getName]
    }
    if { [env_var_exists_and_non_empty REPAIR_ROUTED_LIST] && $names != {} } {
      foreach file [list $::env(REPAIR_ROUTED_LIST) $::env(REPAIR_ROUTED_LIST).last] {
        set out [open $file a]
        puts $out [join $names "\n"]
        close $out
      }
    }
    utl::warn FLW 836 "$label: [llength $spots] violations as in the last two held routings; [llength $names] held nets within 2 um of them routed again: [join $names { }]"
  }
}
