# ===========================================================================
# scan_swap.tcl  Replace plain flops with scan flops
# ===========================================================================

# DFFHQNxN becomes SDFHxN (DFFLQNxN becomes SDFLxN) of the same drive and
# threshold. The pins D, CLK and QN keep their nets, SE joins scan_en, and
# SI stays open until scan_stitch.tcl links the chains after placement.
# dbInst swapMaster needs equal pin lists, so each flop is made again under
# its own name.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 931 "port scan_en has no net"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    if { [string match DFF* $master_name] } {
      lappend kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    utl::error FLW 932 "no scan flop for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# A flop with Q (DFFHQx4) has no scan twin, and synthesis must not use it.
if { $kept != {} } {
  utl::error FLW 933 "flops without a scan twin: [lsort -unique $kept]"
}
utl::info FLW 934 "$swapped flops replaced by scan flops"
