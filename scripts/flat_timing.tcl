# ===========================================================================
# flat_timing.tcl  Setup and hold across tile and top netlists
# ===========================================================================

set out_dir      $::env(FLAT_DIR)
set report_file  $out_dir/flat_timing_$::env(FLAT_CORNER).rpt
set summary_file $out_dir/flat_timing_$::env(FLAT_CORNER).txt
file mkdir $out_dir
file delete $report_file $summary_file

set fail_prefix "FLAT FAIL"
source [file dirname [info script]]/flat_load.tcl
set started [clock seconds]

if {!$::clock_tree_built} {
  fail "the clk net has $clock_loads loads, so there is no clock tree and clocks were timed ideal"
}

# A search frees the paths of the one before, so each result is read out
# at once: slack, startpoint pin and endpoint pin.
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]]
}

proc slack_text {path} {
  if {![llength $path]} {
    return "-"
  }
  return [format %.1f [lindex $path 0]]
}

proc tns_text {side} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------

set worst_setup [worst_path max]
set worst_hold  [worst_path min]
set rows {}
lappend rows [list "setup" [slack_text $worst_setup] [tns_text max]]
lappend rows [list "hold"  [slack_text $worst_hold]  [tns_text min]]

# ---------------------------------------------------------------------------
# Endpoints by level
# ---------------------------------------------------------------------------

# Registers and SRAMs are sorted by the tile whose name they carry.
set endpoint_cells [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
set region_cells [dict create top {}]
foreach tile $tile_names {
  dict set region_cells $tile {}
}
foreach cell $endpoint_cells {
  set region top
  regexp {^([^/]+)/} [get_full_name $cell] -> region
  if {![dict exists $region_cells $region]} {
    set region top
  }
  dict lappend region_cells $region $cell
}

set region_rows {}
foreach region [concat $tile_names top] {
  set targets [dict get $region_cells $region]
  if {$region eq "top"} {
    set targets [concat $targets [all_outputs]]
  }
  lappend region_rows [list $region [llength [dict get $region_cells $region]] \
    [slack_text [worst_path max -to $targets]] [slack_text [worst_path min -to $targets]]]
}

# ---------------------------------------------------------------------------
# Paths across tile edges
# ---------------------------------------------------------------------------

set crossings {
  "request to grant"       {rb_req}
  "FIFO level"             {rb_level[*]}
  "beats to the top"       {rb_tx_valid rb_tx_tag[*] rb_tx_data[*]}
  "grant and broadcast"    {rb_gnt rb_rx_valid rb_rx_tag[*] rb_rx_data[*]}
  "scheduler control"      {ctl_* sts_*}
  "tile reset"             {rst_n}
  "scan"                   {scan_in[*] scan_out[*]}
}

proc tile_pins {tiles patterns} {
  set pins {}
  foreach tile $tiles {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $tile/$pattern]]
    }
  }
  return $pins
}

set crossing_rows {}
set crossing_paths {}
foreach {label patterns} $crossings {
  set pins [tile_pins $tile_names $patterns]
  if {![llength $pins]} {
    fail "no tile pin matches $patterns"
    continue
  }
  set setup [worst_path max -through $pins]
  set hold  [worst_path min -through $pins]
  lappend crossing_rows [list $label [slack_text $setup] [slack_text $hold]]
  lappend crossing_paths $label $setup $hold
}

# The arbiter loop runs from each tile's request register through the
# centre to every tile's grant register within one cycle.
set grant_pins [tile_pins $tile_names {rb_gnt}]
set loop_rows {}
foreach tile $tile_names {
  set request [tile_pins [list $tile] {rb_req}]
  lappend loop_rows [list $tile \
    [slack_text [worst_path max -through $request -through $grant_pins]] \
    [slack_text [worst_path min -through $request -through $grant_pins]]]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

sta::redirect_file_begin $report_file
puts "Worst setup path of each path group"
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout input_pins} -digits 1
puts "Worst hold path of each path group"
report_checks -path_delay min -format full_clock_expanded -fields {cap slew fanout input_pins} -digits 1
foreach {label setup hold} $crossing_paths {
  foreach {side path} [list setup $setup hold $hold] {
    if {[llength $path]} {
      puts "Worst $side path through the tile pins: $label"
      report_checks -path_delay [dict get {setup max hold min} $side] \
        -from [lindex $path 1] -to [lindex $path 2] \
        -format full_clock_expanded -fields {cap slew fanout input_pins} -digits 1
    }
  }
}
puts "Twenty worst setup endpoints"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
puts "Twenty worst hold endpoints"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
sta::redirect_file_end

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

foreach {side path} [list setup $worst_setup hold $worst_hold] {
  if {[llength $path] && [lindex $path 0] < 0} {
    fail "worst $side slack [slack_text $path] ps at [get_full_name [lindex $path 2]]"
  }
}

set summary [open $summary_file w]
puts $summary "Flat timing of inanga_voc with eight voc_tile netlists, corner $corner, mode func"
puts $summary ""
dict for {role file} $inputs {
  puts $summary [format "  %-14s %s" $role $file]
}
puts $summary [format "  %-14s %s" clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no clock tree)"}]]
puts $summary [format "  %-14s %s" annotation [expr {[llength $unannotated] + [llength $partial] ? "incomplete" : "every loaded net"}]]
puts $summary ""
puts $summary [format "  %-26s %10s %12s" check "WNS (ps)" "TNS (ps)"]
foreach row $rows {
  puts $summary [format "  %-26s %10s %12s" {*}$row]
}
puts $summary ""
puts $summary [format "  %-26s %10s %10s %10s" "endpoints in" cells "setup (ps)" "hold (ps)"]
foreach row $region_rows {
  puts $summary [format "  %-26s %10s %10s %10s" {*}$row]
}
puts $summary ""
puts $summary [format "  %-26s %10s %10s" "through tile pins" "setup (ps)" "hold (ps)"]
foreach row $crossing_rows {
  puts $summary [format "  %-26s %10s %10s" {*}$row]
}
puts $summary ""
puts $summary [format "  %-26s %10s %10s" "request to grant from" "setup (ps)" "hold (ps)"]
foreach row $loop_rows {
  puts $summary [format "  %-26s %10s %10s" {*}$row]
}
puts $summary ""
if {[llength $failures]} {
  foreach message $failures {
    puts $summary "FLAT FAIL: $message"
  }
} else {
  puts $summary "FLAT PASS"
}
close $summary

puts [read [open $summary_file]]
puts "flat_timing: $corner took [expr {[clock seconds] - $started}] s after loading"
stop_on_failures
