# Inanga-VOC

Inanga-VOC is a sparse-GRU neural vocoder block in ASAP7 at 983.04 MHz. It
turns acoustic frames into 16-bit speech at 24 kHz, folded into eight
subtensors that are generated on a staggered wavefront, so each step yields
eight samples. A step runs a conditioning layer, a GRU and a dual softmax
(coarse byte, then fine byte) as INT8 block-sparse products on eight
identical hardened tiles (`voc_tile`, 13 SRAMs each) placed in a top
(`inanga_voc`) that holds the result bus, the sampler, the wavefront
scheduler, the AXI4-Stream feature and PCM ports and an AHB-Lite port.

![Routed tile](runs/voc_tile_routed.png)

The picture shows the routed tile (tile run 7), cells coloured by unit: the
weight SRAMs in three columns on the west, the vector SRAMs and the fold
ring in two columns on the east, the bank accumulators (blue), MAC array
(red) and post-processor (green) in the central channel, and the bus
interface (pink) at the south-east corner beside the pins. The flow's own
picture of the routed layout is `runs/voc_tile_routed_layout.png`; that of
tile run 9, the frozen outline with its 7 router faults marked between
stacked SRAMs, is `runs/voc_tile_run9_layout.png`.

## Targets and results

The table below sets the specification's targets against the measured
figures. Each figure names the run that made it (records in `runs/`,
table in `runs/runs.csv`). Timing is at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV and the specification's uncertainty. Sign-off
figures come from `signoff run` on the routed tile of tile run 9 (flow of
commit 5924576 on the frozen outline; the run had not ended at the
landing, see State) and the routed top (not run yet), with parasitics extracted by sign-off;
top figures through a tile rest on the routed tile's Liberty views.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 983.04 MHz (1017.25 ps) | func setup WNS -19.0 ps at SS (19 of 16,350 endpoints, rb_rx_tag to rx_tag); hold met at every corner in both modes | tile run 9, sign-off | missed by 19 ps |
| Core clock, top | 983.04 MHz (1017.25 ps) | after the tree, views of the routed tile: setup -36.7 ps at SS (u_bus_centre/top_beat), hold +19.1 ps (SS) and +9.8 ps (FF), placement parasitics; not routed | top run 10 | not signed off |
| Core skew, tiles and top | at most 100 ps | 303.4 ps at SS, 280.4 ps at FF (flat; routed tile run 9, top run 10 after its tree); tile 87.8 ps, top's own registers 210.6 ps | `make clock-skew` | missed |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | tile 126 ps, 94 of 7,509 pins over | tile run 9, sign-off | missed |
| Port registers | within sign-off's window of the mean | tile: the port-skew item of sign-off's clocks check passes on the routed tile; top: `feat_`/`pcm_` 15 to 70 ps ahead of the top's own mean (flat, top run 10 after its tree) | tile run 9, sign-off; `make clock-skew` | tile met; top open |
| Step length, every weight word in use | at most 12,000 cycles | 10,102 cycles (`FIGURE step_cycles`) | testbench run `test=workload` | met in simulation |
| Coverage | 90% of lines and branches | 100% of lines, 99.54% of branches | bench, sign-off coverage | met |
| Tile size | about 23,000 cells; sign-off plans 46,000 and allows 1.5 times that | 50,713 at synthesis, 46,444 logic cells (buffers and ties aside), 55,303 placed | tile run 7, sign-off | size check passes; over the 23,000 estimate |
| Top size, own cells | about 16,500 cells | 22,485 after the tree | top run 4 | over plan |
| Tile outline | 56% starting utilization | 192.240 x 189.000 um, 56.5% at the floorplan (floorplan check) | RTL freeze, tile run 9 | met |
| Top outline | 2:1, channels at most 10 um | 877.896 x 438.920 um (2.0001:1), channels 9.984 um, spine 9.952 um | top runs 8 to 10 | met |
| Request-to-grant reserve | ECO arbiter delay + 30 ps | 128 ps held in the flow; 157 ps of setup slack flat at SS | flat run | held |
| SLVT share | at most 32% | tile 23.79%, top 24.94%, 8 tiles and top 23.85% | `make slvt-share` | met |
| Routing | M1 to M6 (tile), to M7 (top) | tile: 7 M4 spacing faults between stacked SRAMs (runs 7 to 9), gap added in run 10; top: global-route overflow 18,574 gcell edges after the tree (9,808 on the placement, from 41,800) | tile run 9 sign-off, top run 10 | open |
| IR drop | 1% tile, 2% top a rail | tile not computed (the workload on the final netlists had no verdict within 40 minutes); top not run | sign-off | open |
| DRC, LVS | kit deck | tile DRC passes in 76 of 380 windows (22,156 markers in 13 rules that stock blocks break too), LVS passes (metal and vias traced, no device deck); top not run | tile run 9, sign-off | tile met; top open |

The tile is over its planned size because the function as specified needs
40 multipliers, 3,200 accumulator flops and about 1,200 SRAM output
registers, so the block holds about 465,000 placed cells against the
planned 200,000. `LANES` is 4: at 2 the tile still has 49,003 cells and a
workload step takes 19,789 cycles, above the 12,000-cycle goal.

## State

RTL freeze: the RTL of commit 0eadb68 is frozen; the tile outline it fixes
is 192.240 x 189.000 um (36,333 um2, 56% at the floorplan). The top
outline follows the floorplan, not the RTL: with the top's units in a 40 um
north margin it is 877.896 x 438.920 um (385,327 um2, 2.0001:1), chosen
for routability (`runs/top_place_4.rst`). Nothing is signed off.

Latest runs (records `runs/tile_route_2.rst` and `runs/top_place_5.rst`):

- Tile run 9 (flow of commit 5924576, the frozen outline) was routed to
  GDS with the same 7 router faults as runs 7 and 8, and `signoff run
  signoff/voc_tile.toml` was run on it. Passed: lock, placement, size,
  structure, grid, design, crossings, equiv, lvs, coverage, parasitics,
  corners, macros, exceptions, constrained, sdc, bench, drc, mutants, and
  gatesim and rtl (which failed only on their stale open rows, now
  removed). Open: slack (setup -19.0 ps at SS), electrical (80 slew pins),
  clocks (94 clock pins over 60 ps at TT), routing (the 7 faults). Power,
  static IR drop and the record had not ended when this landing was
  made, and that run ends with the session: they stay open.
- Tile run 10 (flow of this landing: 0.48 um between stacked SRAMs, the
  repair stage on the routed database) routed with no violation after 7
  passes (17,339 to 0) and has had no sign-off run. Its repair stage on
  the routed database sized clock drivers and repaired slew and hold, but
  its rerouting reported 1.2 million violations at 60% of the first pass
  and was stopped (cause not found), so `make tile` leaves the stage out
  unless `TILE_ROUTE_ECO=1`.
- Top run 10 (flow of commit e9c6660) keeps every cell out of the vertical channels and off the
  tiles before legalization (`flow/top/channels.tcl`): global-route
  overflow of the placement fell from 41,800 to 9,808 gcell edges, and
  legalization from over 50 minutes to 4 s. After the clock tree (views
  of the routed tile run 9) the overflow is 18,574, at the crossing of
  the spine and the middle channel where four tiles' pins meet. Its
  detailed routing was stopped for time, so the top has no routed
  database in this landing.

Closed: the specification, the reference model, the full RTL, the
testbench (four runs, coverage 100% of lines and 99.54% of branches, the
mutants check passing), the constraints by mode, scan at both levels
(tile 8 chains of 938 to 939 flops, top chains 64 to 71 of 500 to 509
flops), the clock trees of both levels, the tile routed and streamed to
GDS, the project's own checks (scan shift simulation of every chain,
four-state reset simulation of both levels, SLVT share, floorplan check,
flat timing and flat skew, each with a self-test that plants a fault).

Open, each listed in `tb/pending` with its figure and cause:

- Tile: setup -19.0 ps on the rx_tag input registers, 80 slew pins, 94
  clock pins over 60 ps at TT (sign-off of run 9); the repair stage
  written for them does not yet reroute cleanly. Power and IR drop have
  no sign-off figure yet.
- Core skew across tiles and top is 303 ps against 100 ps: the tile
  spreads 88 ps, the top's own registers 211 ps, and the top's mean lies
  108 ps after the tiles' (flat, SS). Flat timing misses at the top's
  registers (SS setup -165 ps, FF hold -184 ps), not inside the tiles.
- The top's global route overflows (18,574 gcell edges after the tree)
  where the interface pins of tiles 1, 2, 5 and 6 meet the centre; the
  top has no routed database and no sign-off run.
- The ECO revision is not built; `make signoff` stops at its targets.

`signoff` accepts one list of open items, so `tb/pending` also holds the
sign-off rows. The testbench runs take about 43 s together, above the 40 s
that sign-off asks for, which it notes without failing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation plan, constraints, design review |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `tile/`, `top/` |
| `model/` | bit-exact reference model in Python and the case generator |
| `tests/cases/` | cases generated by `python3 -m model.gen_cases` |
| `tb/` | top-level testbench, simulation models of the macros, open items |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks of both levels |
| `signoff/` | sign-off configurations and the specification's limits |
| `eco/` | the functional ECO's RTL patch |
| `scripts/` | the project's own checks |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the `signoff` command (the sign-off; only SIGNOFF PASS
counts), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
KLayout and Python 3 with NumPy and pytest.

## Use

The test command is `make ci`, which `.ci/run` calls.

| Command | Result |
|---|---|
| `make ci` | model unit tests, four-state simulation and its self-test, lock, design, bench, mutants and coverage, the tile through global placement, early sign-off at both levels, the floorplan check and its self-test (about 25 minutes) |
| `make cases` | regenerates `tests/cases/` |
| `make bench` | builds the testbench and runs every run |
| `make tile-place`, `make tile` | the tile through placement, or to GDS |
| `make top-views TILE_ODB=...` | the tile's LEF and one Liberty view a corner, each in a session of its own |
| `make top-place`, `make top-cts`, `make top` | the top through placement, its tree, or to GDS |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain |
| `make four-state`, `make slvt-share` | four-state reset simulation, SLVT share |
| `make flat-timing`, `make clock-skew` | flat timing and clock arrival across both netlists at SS and FF |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make signoff` | rebuilds every level from a clean build folder and runs sign-off and the own checks |

Each own check has a `-selftest` target that plants a fault and passes
only when the check fails on it. `build/` holds every built file and is
never committed.
