# ===========================================================================
# voc_tile.toml  Sign-off configuration of the vocoder tile
# ===========================================================================

include = "signoff/voc_tile.limits.toml"
design = "designs/voc_tile.json"

# Gate-level runs of the workload through eight tile netlists take more than
# the default 20 minutes (tile run 7).
patience = 4

# The tile's work folder; -D tile_work=... signs off another build of it
[vars]
tile_work = "build/flow/tile"

[files]
synth = "$tile_work/results/asap7/voc_tile/base/1_2_yosys.v"
odb   = "$tile_work/results/asap7/voc_tile/base/6_final.odb"
gds   = "$tile_work/results/asap7/voc_tile/base/6_final.gds"

# ---------------------------------------------------------------------------
# Tile testbench
# ---------------------------------------------------------------------------

# The tile's own bench drives what the top never sends: read requests during
# context words and layers, reads that wait behind bus writes, and resets
# followed by a quiet spell. It adds to coverage and mutants; the top's
# bench stays the level's bench for gate-level runs and power.
[[extra_bench]]
top       = "voc_tile_tb"
files     = ["tb/tile/voc_tile_bus.sv", "tb/tile/voc_tile_model.sv", "tb/tile/voc_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
  "+test=reset +seed=21 +id=3 +verilator+rand+reset+2",
  "+test=reset +seed=31 +id=6 +verilator+rand+reset+2",
  "+test=reads +seed=22 +id=6 +verilator+rand+reset+2",
  "+test=reads +seed=32 +id=1 +verilator+rand+reset+2",
  "+test=context +seed=23 +id=7 +verilator+rand+reset+2",
  "+test=context +seed=24 +id=2 +verilator+rand+reset+2",
  "+test=layers +seed=25 +id=2 +verilator+rand+reset+2",
  "+test=layers +seed=26 +id=5 +stall=50 +verilator+rand+reset+2",
  "+test=layers +seed=27 +id=7 +stall=20 +verilator+rand+reset+2",
]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/voc_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/voc_tile.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Derived from the top's paths through each port group, net of 30 ps of
# setup uncertainty. The request to grant loop (rb_req out, arbiter,
# rb_gnt in, in one period) leaves the tile 120 ps from the clock to
# rb_req and 150 ps from rb_gnt to its register. The other outputs get
# 150 ps. The other inputs come from the top's centre register or its
# reset and id registers, about 200 ps of the top's time away at most, so
# the tile gets 220 ps for them; with
# less, the 5% derates on a tree that an input register shares with no
# reference register leave no window between hold at FF and setup at SS
# (tile runs 7 and 8). Bus inputs change no earlier than 25 ps after the
# mean arrival, since each is launched by a register on the same edge and
# crosses the spine. Scan ports keep 387 ps inside the tile in func, and
# 5 ns at the top's ports plus 1 ns of the top's wires in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "rb_gnt"
modes     = ["func"]
input_ns  = [0.025, 0.83725]

[[timing.port]]
name      = "rb_req"
modes     = ["func"]
output_ns = [0.0, 0.86725]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.025, 0.76725]
output_ns = [0.0, 0.83725]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.025, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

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
reason = "scan flops are swapped and the eight chains stitched after placement; the RTL's scan ports are placeholders until then"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rb_tx_tag[0]"]
reason = "tag bit 0 is the spare bit, set only in the top's read requests; every beat that a tile sends (LOGIT, RDATA, RING) carries it at 0 (specification 5.1)"
