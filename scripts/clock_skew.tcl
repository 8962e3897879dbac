# ===========================================================================
# clock_skew.tcl  Core clock arrivals across tiles and top
# ===========================================================================

set out_dir      $::env(FLAT_DIR)
set summary_file $out_dir/clock_skew_$::env(FLAT_CORNER).txt
set arrival_file $out_dir/clock_arrivals_$::env(FLAT_CORNER).tsv
file mkdir $out_dir
file delete $summary_file $arrival_file

set fail_prefix "SKEW FAIL"
source [file dirname [info script]]/flat_load.tcl

# the specification's core skew across tiles and top, in ps
set skew_limit 100.0

if {!$::clock_tree_built} {
  fail "the clk net has $clock_loads loads, so there is no clock tree to measure"
  exit 1
}

set clock  [get_clocks core_clk]
set period [get_property $clock period]

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# The latest arrival of the active edge at each register clock pin, less
# the edge's own time. Clock gates are latches and stay out, as do SRAMs,
# which are clocked early on purpose.
set latency [dict create]
foreach {edge transition offset} [list -rise_clock rise 0.0 -fall_clock fall [expr {$period / 2.0}]] {
  foreach pin [all_registers $edge $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "fakeram*" [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_$transition]
    dict set latency [get_full_name $cell] [expr {$arrival - $offset}]
  }
}

set registers  [llength [all_registers -edge_triggered -clock_pins]]
set hclk_count [llength [all_registers -clock [get_clocks hclk] -edge_triggered -clock_pins]]
set macros     [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
set unclocked  [expr {$registers - $macros - $hclk_count - [dict size $latency]}]
if {$unclocked > 0} {
  fail "$unclocked registers are reached by neither core_clk nor hclk"
}

# ---------------------------------------------------------------------------
# Statistics by level
# ---------------------------------------------------------------------------

proc statistics {values} {
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $count $low $high [expr {$sum / $count}] [expr {$high - $low}]]
}

set groups [dict create]
foreach tile $tile_names {
  dict set groups $tile {}
}
dict set groups top {}
dict for {name value} $latency {
  set group top
  regexp {^([^/]+)/} $name -> group
  if {![dict exists $groups $group]} {
    set group top
  }
  dict lappend groups $group $value
}

set rows {}
dict for {group values} $groups {
  if {![llength $values]} {
    fail "no register of $group is clocked by core_clk"
    continue
  }
  lappend rows [list $group {*}[statistics $values]]
}
set overall [statistics [dict values $latency]]
lassign $overall count earliest latest mean spread
set top_mean [lindex [statistics [dict get $groups top]] 3]

if {$spread > $skew_limit} {
  fail [format "core clock arrivals spread over %.1f ps, above the limit of %.0f ps" $spread $skew_limit]
}

# Launch and capture skew as the timer reports it for timed paths.
# report_clock_skew -clock stops on an error in this OpenSTA, so the
# core_clk section is taken from the report of every clock.
set timed_skew {}
foreach side {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$side -digits 1
  set text [sta::redirect_string_end]
  set value "-"
  set start [string first "Clock core_clk\n" $text]
  if {$start >= 0} {
    regexp "(-?\[0-9.\]+) $side skew" [string range $text $start end] -> value
  }
  lappend timed_skew $side $value
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Registers that take a feat_ or pcm_ input or drive such an output
set port_rows {}
foreach prefix {feat_ pcm_} {
  set inputs  [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend names [get_full_name [get_cells -quiet -of_objects $pin]]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend names [get_full_name [get_cells -quiet -of_objects $pin]]
  }
  set offsets {}
  foreach name [lsort -unique $names] {
    if {[dict exists $latency $name]} {
      lappend offsets [expr {[dict get $latency $name] - $mean}]
    }
  }
  if {![llength $offsets]} {
    fail "no register found on the $prefix ports"
    continue
  }
  lassign [statistics $offsets] port_count low high
  lappend port_rows [list ${prefix}* $port_count $low $high \
    [expr {$low + $mean - $top_mean}] [expr {$high + $mean - $top_mean}]]
}

# SRAM clock pins, for comparison
set sram_arrivals {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
  lappend sram_arrivals [get_property $pin arrival_max_rise]
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set arrivals [open $arrival_file w]
puts $arrivals "register\tlatency_ps"
dict for {name value} $latency {
  puts $arrivals [format "%s\t%.1f" $name $value]
}
close $arrivals

set summary [open $summary_file w]
puts $summary "Core clock arrivals of inanga_voc with eight voc_tile netlists, corner $corner, mode func"
puts $summary ""
puts $summary "Latest arrival of the active edge at each register clock pin, in ps."
puts $summary ""
puts $summary [format "  %-10s %8s %9s %9s %9s %9s" level registers min max mean spread]
foreach row [concat $rows [list [list all {*}$overall]]] {
  puts $summary [format "  %-10s %8d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
puts $summary ""
puts $summary [format "  %-34s %9.1f ps (limit %.0f)" "spread across tiles and top" $spread $skew_limit]
foreach {side value} $timed_skew {
  puts $summary [format "  %-34s %9s ps" "launch to capture skew, $side" $value]
}
if {[llength $sram_arrivals]} {
  lassign [statistics $sram_arrivals] sram_count sram_low sram_high
  puts $summary [format "  %-34s %9.1f to %.1f ps" "SRAM clock pins ($sram_count)" $sram_low $sram_high]
}
if {$unclocked > 0} {
  puts $summary [format "  %-34s %9d" "registers without a clock" $unclocked]
}
puts $summary ""
puts $summary "Offsets of the port registers from the mean of all registers and from the mean of the top's own, in ps."
puts $summary ""
puts $summary [format "  %-10s %8s %9s %9s %9s %9s" ports registers "all min" "all max" "top min" "top max"]
foreach row $port_rows {
  puts $summary [format "  %-10s %8d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
puts $summary ""
if {[llength $failures]} {
  foreach message $failures {
    puts $summary "SKEW FAIL: $message"
  }
} else {
  puts $summary "SKEW PASS"
}
close $summary

puts [read [open $summary_file]]
stop_on_failures
