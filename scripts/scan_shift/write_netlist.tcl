# ===========================================================================
# write_netlist.tcl  Netlist of a placed or routed database
# ===========================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Taps, fillers and decaps have supply pins only and no Liberty cell, so
# they are left out of the netlist.
set physical {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      set signal 1
    }
  }
  if { !$signal } {
    lappend physical $name
  }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "write_netlist: [llength [$block getInsts]] instances, left out [llength $physical] masters without signal pins: [lsort $physical]"
