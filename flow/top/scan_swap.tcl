# ===========================================================================
# scan_swap.tcl  Scan flops in place of the top's plain flops
# ===========================================================================

# Each DFFHQNxN becomes the SDFHxN of the same drive and threshold under
# its own name, with D, CLK and QN on their nets and SE on scan_en. The
# tiles are hardened and keep their own flops. SI stays open until
# scan_stitch.tcl links the chains after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 861 "port scan_en has no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt] } {
    if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
      lappend kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    utl::error FLW 862 "no scan flop for $master_name"
  }

  # swapMaster needs equal pin lists, so the flop is made again
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# A flop of another kind (DFFHQx4, a falling edge, a latch) would stay off
# the chains, so it stops the run.
if { $kept != {} } {
  utl::error FLW 863 "flops without a scan twin: [lsort -unique $kept]"
}
utl::info FLW 864 "$swapped top flops replaced by scan flops"
