# ===========================================================================
# cts_pre.tcl  Clock wire model and SRAM clock pins before the tree
# ===========================================================================

# The tree is routed on M5 (19 ohm/um) and not at the platform's estimate
# of 51 ohm/um, so the builder sizes it for the wire that it gets.
set_wire_rc -clock -layer M5

# Clock gates in LVT, as the tree's buffers. The RVT gate from synthesis
# slows by a factor of 2.4 from FF to SS against 1.8 for the LVT buffers,
# so the gated registers (most of the tile) would move against the ungated
# ones between corners, and the port registers could not sit at the mean
# arrival at both corners.
set lvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster $lvt_gate
    incr swapped
  }
}
utl::info FLW 969 "$swapped clock gates swapped to LVT"

# The tree builder puts macros on a tree of their own, balanced apart from
# the registers. The SRAM clock pins are taken off the clock net here and
# hung on the register tree in post_cts.tcl, ahead of the registers that
# drive their inputs.
set ::voc_sram_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" } {
    utl::error FLW 970 "macro [$inst getName] has no clk pin"
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 971 "macro [$inst getName] has an open clk pin"
  }
  lappend ::voc_sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if { [llength $::voc_sram_clock_pins] != 13 } {
  utl::error FLW 972 "[llength $::voc_sram_clock_pins] SRAM clock pins, 13 expected"
}
utl::info FLW 973 "[llength $::voc_sram_clock_pins] SRAM clock pins taken off the tree"
