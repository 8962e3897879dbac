# ===========================================================================
# flat_load.tcl  Both levels in one timer, one corner
# ===========================================================================

# Only missing inputs stop the load. Other findings are collected in
# ::failures, so that the measurements still run and the calling script
# exits 1 at its end.

set root       [file normalize [file dirname [info script]]/..]
set corner     $::env(FLAT_CORNER)
set sdc_file   $root/constraints/inanga_voc.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_file $::env(FLAT_SDC)
}
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures   {}

proc fail {message} {
  lappend ::failures $message
  puts "$::fail_prefix: $message"
}

proc stop_on_failures {} {
  if {[llength $::failures]} {
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}

set inputs [dict create \
  top_netlist  $::env(FLAT_TOP_NETLIST) \
  top_spef     $::env(FLAT_TOP_SPEF) \
  tile_netlist $::env(FLAT_TILE_NETLIST) \
  tile_spef    $::env(FLAT_TILE_SPEF) \
  sdc          $sdc_file]
dict for {role file} $inputs {
  if {![file isfile $file]} {
    fail "$role $file is missing"
  }
}
stop_on_failures

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# Every Vt is read, since the flow may use any of them.
suppress_msg 1212
foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# The tile's module voc_tile links under each tile instance of the top, so
# no abstract or timing view of the tile is involved.
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
link_design inanga_voc

set tile_names {}
foreach tile [get_cells -filter "ref_name == voc_tile" *] {
  lappend tile_names [get_full_name $tile]
}
set tile_names [lsort -dictionary $tile_names]
if {[llength $tile_names] != 8} {
  fail "the top holds [llength $tile_names] instances of voc_tile, not 8"
}
stop_on_failures

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The tile's SPEF is read once under each of its eight instances. Nets that
# cross a tile edge join the top's part and the tile's part at the tile pin.
sta::redirect_string_begin
read_spef [dict get $inputs top_spef]
foreach tile $tile_names {
  read_spef -path $tile [dict get $inputs tile_spef]
}
set spef_output [sta::redirect_string_end]
set spef_unmatched [regexp -all -inline -line {^Warning.* not found\.$} $spef_output]
if {[llength $spef_unmatched]} {
  fail "[llength $spef_unmatched] SPEF names match nothing in the netlists, first [lindex $spef_unmatched 0]"
}

# A driver whose net reaches no other pin, such as an unused input or a
# spare gate's output, has nothing to annotate.
proc has_load {name} {
  if {[llength [get_ports -quiet $name]]} {
    # a port's net carries the port's name in a Verilog netlist
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set partial {}
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name] && [has_load $name]} {
    if {$section eq "whole"} {
      lappend unannotated $name
    } else {
      lappend partial $name
    }
  }
}
foreach {kind names} [list "without parasitics" $unannotated "whose parasitics miss some of their loads" $partial] {
  if {[llength $names]} {
    fail "[llength $names] drivers $kind, first [lrange $names 0 4]"
  }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Before the tree is built the clock port drives thousands of sinks itself,
# and a propagated clock across such a net means nothing. More than 100
# loads on the clk net (counted through the hierarchy) mark that case, and
# the clocks then stay ideal.
sta::redirect_string_begin
report_net clk
set clock_net [sta::redirect_string_end]
regexp {Number of loads: (\d+)} $clock_net -> clock_loads
set ::clock_tree_built [expr {$clock_loads <= 100}]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The functional constraints are read as sign-off reads them. Any warning
# that a name matched nothing fails the run.
set ::env(SIGNOFF_MODE) func
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

sta::redirect_string_begin
set sdc_error [catch {source $sdc_file} sdc_message]
set sdc_output [sta::redirect_string_end]
puts -nonewline $sdc_output
if {$sdc_error} {
  fail "reading [file tail $sdc_file]: $sdc_message"
}
foreach line [split $sdc_output "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "constraints: $line"
  }
}

# The tile's constraints give its SRAMs, which have a typical view only,
# 10% of derate. The top's constraints do not see them, so it is set here.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
