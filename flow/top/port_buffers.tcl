# ===========================================================================
# port_buffers.tcl  Port buffers back at their ports
# ===========================================================================

# The flow inserts the port buffers before global placement, which pulls
# each one to its loads. The scan inputs' buffers went next to the tile
# pins in the spine, about 200 um from their ports on the south edge, so
# the port's own driver drove the whole wire (675 ps of slew at SS,
# sign-off of top run 11). Each buffer goes back to its port, inside the
# core, and the repair after placement buffers the wire behind it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(input|output)\d+$} [$inst getName]] } {
      continue
    }
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 855 "$moved port buffers moved to their ports"
