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
picture of the routed layout is `runs/voc_tile_routed_layout.png`.

## Targets and results

The table below sets the specification's targets against the measured
figures. Each figure names the run that made it (records in `runs/`,
table in `runs/runs.csv`). Timing is at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV and the specification's uncertainty. Sign-off
figures come from `signoff run` on the routed tile (SIGNOFF FAIL, tile run 7) and
the routed top (not run yet), with parasitics extracted by sign-off;
top figures through a tile rest on the routed tile's Liberty views.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 983.04 MHz (1017.25 ps) | func setup WNS -16.1 ps at SS (69 endpoints), hold -39.4 ps at SS and -53.6 ps at FF (about 100 endpoints); shift setup +3,657 ps | tile run 7, sign-off | missed on input port registers |
| Core clock, top | 983.04 MHz (1017.25 ps) | after the tree +0.8 ps setup, hold +10.3 ps (SS) and +2.2 ps (FF), placement parasitics, views of the tile's tree; the routed top has had no sign-off run | top run 4 | not signed off |
| Core skew, tiles and top | at most 100 ps | 187 ps at SS, 176 ps at FF (flat, trees of tile run 6 and top run 4, placement parasitics); the routed tile alone 138.6 ps | `make clock-skew`; tile run 7, sign-off | missed |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | tile 351 ps, 253 of 7,509 pins over | tile run 7, sign-off | missed |
| Port registers | within sign-off's window of the mean | tile: inputs 21 to 34 ps ahead, outputs within 19 ps; top: `feat_`/`pcm_` within 12.4 ps | tile run 6, top run 4 | met at the tile's sign-off (port skew 38.9 ps) |
| Step length, every weight word in use | at most 12,000 cycles | 10,102 cycles (`FIGURE step_cycles`) | testbench run `test=workload` | met in simulation |
| Coverage | 90% of lines and branches | 100% of lines, 99.54% of branches | bench, sign-off coverage | met |
| Tile size | about 23,000 cells; sign-off plans 46,000 and allows 1.5 times that | 50,713 at synthesis, 46,444 logic cells (buffers and ties aside), 55,303 placed | tile run 7, sign-off | size check passes; over the 23,000 estimate |
| Top size, own cells | about 16,500 cells | 22,485 after the tree | top run 4 | over plan |
| Tile outline | 56% starting utilization | frozen RTL: 192.240 x 189.000 um, 56% (floorplan check); routed runs used 196.128 x 193.320 um at 54.1% | RTL freeze | set for the next full run |
| Top outline | 2:1, channels at most 10 um | 836.424 x 418.592 um (1.998:1) routed; 820.872 x 409.888 um (2.003:1) with the frozen tile; channels 9.984 um | top run 4 | met |
| Request-to-grant reserve | ECO arbiter delay + 30 ps | 128 ps held in the flow; 157 ps of setup slack flat at SS | flat run | held |
| SLVT share | at most 32% | tile 23.79%, top 24.94%, 8 tiles and top 23.85% | `make slvt-share` | met |
| Routing | M1 to M6 (tile), to M7 (top) | tile: 7 spacing violations left by the router; top: global route overflow 62,962 gcell edges, 420,696 violations after the router's first pass | tile run 7, top run 5 | open |
| IR drop | 1% tile, 2% top a rail | tile not computed (the workload on the final netlists had no verdict within 40 minutes); top not run | sign-off | open |
| DRC, LVS | kit deck | tile DRC clean in 80 of 400 windows (24,588 markers of classes that stock blocks break too), LVS passes (metal and vias traced, no device deck); top not run | sign-off | open |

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

Latest runs (flow of commit 5924576 and its successor): tile run 8 was
routed to GDS on the frozen outline with 7 router violations left
(`runs/tile_cts_4.rst`), but had no sign-off run before this landing; the
figures in the table above from tile run 7 are the last sign-off figures.
Top runs 6 to 9 judged the top floorplan at global routing: overflow fell
from 88,220 to 41,800 gcell edges, and its cause now lies at the top of
the middle channel; the top was not routed in this landing.

Closed: the specification, the reference model, the full RTL, the
testbench (four runs, coverage 100% of lines and 99.54% of branches, the
mutants check passing with four survivors that no port can reach), the
constraints by mode, scan at both levels (tile 8 chains of 938 to 939
flops, top chains 64 to 71 of 500 to 509 flops), the clock trees of both
levels, the tile routed and streamed to GDS, the project's own checks
(scan shift simulation of every chain, four-state reset simulation of
both levels, SLVT share, floorplan check, flat timing and flat skew, each
with a self-test that plants a fault).

Open, each listed in `tb/pending` with its figure and cause:

- The tile's input port registers miss hold and setup by tens of ps: the
  port budget (0 to 867.25 ps from the mean arrival) with 5% derates on a
  tree that shares little with the reference register leaves a window
  that the branches do not yet hit (`runs/tile_cts_3.rst`).
- Core skew across tiles and top is 187 ps against 100 ps; the tile's own
  tree already spreads 114 ps.
- The top's global route overflows (41,800 gcell edges, top run 8) at the
  top of the middle channel, where port and repair buffers fill the
  channel below the AHB pins (`runs/top_place_4.rst`).
- The tile's rtl check fails on flop polarity pairing; the flop names are
  fixed in `flow/tile/dff_map.v` but not yet in a routed tile.
- The top has had no sign-off run on its layout; its first routed database is not clean (`runs/top_route_1.rst`).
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
