# ===========================================================================
# early_synth.tcl  Top netlist with voc_tile as a black box, for CI
# ===========================================================================

# CI has no placed tile, so its early sign-off of the top reads this
# netlist. The tile stays a black box with the ports of its RTL.
set root     $::env(VOC_ROOT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out      $::env(EARLY_NETLIST)

set liberty {}
foreach group {AO INVBUF OA SIMPLE} stamp {211120 220122 211120 211120} {
  lappend liberty $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_${stamp}.lib.gz
}
lappend liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib $liberty {
  yosys read_liberty -lib $lib
}

# sources in compile order
proc file_list { path } {
  set names {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if { $line ne "" } {
      lappend names $::root/$line
    }
  }
  close $handle
  return $names
}
set sources [list $root/rtl/common/voc_pkg.sv $root/rtl/common/voc_clkgate.sv $root/rtl/common/voc_sync2.sv]
set sources [concat $sources [file_list $root/rtl/tile/files.f] [file_list $root/rtl/top/files.f]]
set sources [concat $sources [glob $root/rtl/common/voc_sram_*.sv]]
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  yosys read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

yosys read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top inanga_voc \
  --blackboxed-module voc_tile {*}$sources
yosys hierarchy -check -top inanga_voc
yosys synth -top inanga_voc -flatten

# map flops and logic onto the slow RVT cells
yosys dfflibmap -liberty [lindex $liberty end] -dont_use DFFHQx4*
set abc_libs {}
foreach lib $liberty {
  lappend abc_libs -liberty $lib
}
yosys abc {*}$abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
yosys opt_clean -purge

yosys write_verilog -noattr -noexpr -nohex -nodec $out

# The black box keeps the tile's parameters on its instances, which the
# netlist readers of sign-off refuse, so they are dropped.
set handle [open $out]
set text [read $handle]
close $handle
regsub -all {voc_tile\s*#\((?:[^()]|\([^()]*\))*\)} $text voc_tile text
set handle [open $out w]
puts -nonewline $handle $text
close $handle
