# ===========================================================================
# layout_image.tcl  Instance boxes by unit for the layout picture
# ===========================================================================

# Writes one line an instance (group x0 y0 x1 y1, in um) to TILE_IMAGE_BOXES,
# for flow/tile/layout_image.py.

read_db $::env(TILE_IMAGE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set units {u_banks u_mac u_post u_store u_seq u_reader u_out u_rx}

set out [open $::env(TILE_IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set group sram
  } elseif { [$master getType] in {CORE_WELLTAP ENDCAP} } {
    continue
  } else {
    set group other
    foreach unit $units {
      if { [string match "${unit}/*" [$inst getName]] } {
        set group $unit
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] == "M5" } {
        puts $out "pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
      }
    }
  }
}
close $out
