# ===========================================================================
# synth.tcl  Top synthesis with the result bus OR stages kept
# ===========================================================================

# ABC merges the bus centre's OR tree into OR4 and OR5 gates that mix
# tiles from both ends of the die, so every tile's beat ran the length of
# the spine (top run 5). Keeping the column and half beats makes the tree
# follow the floorplan: one OR2 per column pair, then west and east.
proc hierarchy { args } {
  yosys hierarchy {*}$args
  yosys setattr -set keep 1 voc_bus_centre*/w:column_beat voc_bus_centre*/w:west_beat \
    voc_bus_centre*/w:east_beat
}

source $::env(SCRIPTS_DIR)/synth.tcl
