# ===========================================================================
# inanga_voc.toml  Sign-off configuration of the Inanga-VOC top
# ===========================================================================

include = "signoff/inanga_voc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/top/results/asap7/inanga_voc/base/1_2_yosys.v"
odb   = "build/flow/top/results/asap7/inanga_voc/base/6_final.odb"
gds   = "build/flow/top/results/asap7/inanga_voc/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/inanga_voc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/inanga_voc.sdc"]

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------

# The fabric releases hresetn on an hclk edge, so it keeps the AHB budget.
[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.1]

# In operation the scan ports are not used, but SI and the chain outputs
# are timed: 0.2 ns at the ports leaves 0.4 ns for the top's wires inside
# each tile's 0.6 ns scan budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "voc_tile"
lef  = "build/flow/top/views/voc_tile.lef"
gds  = "build/flow/tile/results/asap7/voc_tile/base/6_final.gds"
lib  = { slow = "build/flow/top/views/voc_tile_slow.lib", typical = "build/flow/top/views/voc_tile_typical.lib", fast = "build/flow/top/views/voc_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's chains 64 to 71 are stitched after placement and the tiles' chains are rewired to their ports; the RTL ties the top's scan outputs low until then"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset comes from outside asynchronously and reaches only u_sync_rst_n"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift scan_mode holds the core reset inactive behind its synchronizer, whose stages only shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave/write_pointer*", "u_ahb_slave/crossing_request*", "u_ahb_slave/read_ack*", "u_ahb_slave/window_open*"]
reason = "hclk to core: the command FIFO's Gray write pointer, the crossing reset request, the read data acknowledge and the memory window state, each through a voc_sync2"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_registers/read_pointer*", "u_core_registers/crossing_ack*", "u_core_registers/read_toggle*", "u_scheduler/window_code*", "u_sync_rst_n/stage2*"]
reason = "core to hclk: the Gray read pointer, the crossing reset acknowledge, the read data toggle, the window request and the synchronized core reset, each through a voc_sync2"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave/fifo_entry*"]
reason = "command FIFO words, read in the core only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from   = ["u_core_registers/read_data*"]
reason = "read data, held from the toggle until the hclk side has seen the synchronized toggle"
