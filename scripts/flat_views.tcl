# ===========================================================================
# flat_views.tcl  Netlist and parasitics of one level's database
# ===========================================================================

set database $::env(FLAT_ODB)
set netlist  $::env(FLAT_NETLIST)
set spef     $::env(FLAT_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7

if {![file exists $database]} {
  puts "FLAT FAIL: database $database is missing"
  exit 1
}

read_db $database
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Taps, fill and decaps have no signal pin, so they stay out of the
# netlist as they do in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# A routed database is extracted with the platform's rules, as in the
# flow's final report (the database already holds the via resistances). A
# placed one only has the placement estimate, for development runs.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "flat_views: [$block getName] extracted from routing into $spef"
} else {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(FLAT_BLOCK_LIBS)]} {
    foreach file $::env(FLAT_BLOCK_LIBS) {
      read_liberty $file
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
  puts "flat_views: [$block getName] estimated from placement into $spef"
}
