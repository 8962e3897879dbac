# ===========================================================================
# eco_netlist.tcl  Cells of one module of a synthesized netlist
# ===========================================================================

# Reads the module whose name is module, or module$... as Yosys names a
# uniquified copy, from a flat-per-module netlist as ORFS synthesis writes
# it. Returns a dict: cells {name {master M pins {pin net ...}}} and
# widths {bus {msb lsb}}. Nets are bit names (request[3], _012_); a bus
# given whole to a pin is expanded to its bits, most significant first.
# Assigns and constants are not expected in the modules the ECO copies,
# so either stops the reader.
proc eco_read_module { file module } {
  set in [open $file]
  set text [read $in]
  close $in

  set pattern "\nmodule \\\\?[string map {$ \\$ . \\.} $module](\\$\[^ (\]*)?\[ (\]"
  if { ![regexp -indices $pattern $text header] } {
    utl::error FLW 901 "module $module not found in $file"
  }
  set start [lindex $header 1]
  set end [string first "\nendmodule" $text $start]
  set body [string range $text $start $end]
  regsub -all {\(\*[^*]*\*\)} $body {} body

  set widths [dict create]
  foreach {match msb lsb name} [regexp -all -inline \
      {(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;} $body] {
    dict set widths [eco_net_name $name] [list $msb $lsb]
  }

  set cells [dict create]
  set statements [lrange [split $body ";"] 1 end]
  foreach statement $statements {
    set statement [string trim $statement]
    if { $statement == "" || [regexp {^(input|output|wire|inout)\s} $statement] } {
      continue
    }
    if { [regexp {^assign\s} $statement] } {
      utl::error FLW 902 "$module: assign statements are not handled ($statement)"
    }
    if { ![regexp {^(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement match master name connections] } {
      utl::error FLW 903 "$module: statement not read: [string range $statement 0 80]"
    }
    set pins [dict create]
    foreach {match pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      set bits [eco_expand [string trim $value] $widths]
      if { [llength $bits] == 1 } {
        dict set pins $pin [lindex $bits 0]
      } else {
        dict set pins $pin $bits
      }
    }
    dict set cells [eco_net_name $name] [dict create master [eco_net_name $master] pins $pins]
  }
  return [dict create cells $cells widths $widths]
}

# Escaped identifier to plain name
proc eco_net_name { token } {
  set token [string trim $token]
  if { [string index $token 0] == "\\" } {
    set token [string range $token 1 end]
  }
  return $token
}

# Bits of a connection: a net, a bit, a whole bus or a concatenation
proc eco_expand { value widths } {
  if { [regexp {^\{(.*)\}$} $value match inner] } {
    set bits {}
    foreach part [split $inner ","] {
      lappend bits {*}[eco_expand [string trim $part] $widths]
    }
    return $bits
  }
  if { [regexp {^\d+'[bh]} $value] } {
    utl::error FLW 904 "constant connection $value is not handled"
  }
  set name [eco_net_name $value]
  if { [dict exists $widths $name] } {
    lassign [dict get $widths $name] msb lsb
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for { set i $msb } { $i != $lsb + $step } { incr i $step } {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list $name]
}
