# Inanga-VOC

Inanga-VOC is a sparse-GRU neural vocoder block in ASAP7 at 983.04 MHz. It
turns acoustic frames into 16-bit speech at 24 kHz, folded into eight
subtensors that are generated on a staggered wavefront, so each step yields
eight samples. A step runs a conditioning layer, a GRU and a dual softmax
(coarse byte, then fine byte) as INT8 block-sparse products on eight
identical hardened tiles (`voc_tile`, 13 SRAMs each) placed in a top
(`inanga_voc`) that holds the result bus, the sampler, the wavefront
scheduler, the AXI4-Stream feature and PCM ports and an AHB-Lite port.

![Routed top](runs/inanga_voc_run13_layout.png)

The picture is the flow's routing view of the routed top of top run 13:
eight tiles in two rows of four, the spine between the rows, the top's
units in the north margin (AHB slave, core registers, scheduler, sampler),
the frame buffer in the west margin and the PCM unfolder in the east one.
Signals stay within M7: the M7 wires over the tiles join the spine to
the north and south margins.
The routed tile of tile run 11 is `runs/voc_tile_run11_layout.png`.

## Targets and results

The table below sets the specification's targets against the measured
figures. Each figure names the run that made it (records in `runs/`,
table in `runs/runs.csv`). Timing is at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV and the specification's uncertainty. Sign-off
figures come from `signoff run` on tile run 11 after its repair stage
and on top run 13 (flows of commit 71f3388), with parasitics extracted
by sign-off; the top's figures through a tile rest on the routed tile's
Liberty views, and paths through the SRAMs on their typical-only views
(estimates).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 983.04 MHz (1017.25 ps) | setup -4.1 ps at SS (1 endpoint, rb_gnt to grant); hold -4.1 ps at TT, -10.6 ps at FF (1 to 3 scan inputs) | tile run 11 with the repair stage, sign-off | missed by 4.1 ps (setup), 10.6 ps (hold) |
| Core clock, top | 983.04 MHz (1017.25 ps) | setup -114.5 ps at SS (87 endpoints: 64 from the centre register to the sampler, 23 into top_beat); hold -55.3 ps at SS, -27.1 ps at FF (scan inputs) | top run 13, sign-off | missed |
| Core skew, tiles and top | at most 100 ps | 124.6 ps at SS, 106.4 ps at FF (flat, both routed); tile 96.7 ps, top's own registers 91.5 ps, east tiles 21 to 28 ps after the west ones | tile run 11 repaired, top run 13, `make clock-skew` | missed |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | tile 67.9 ps, 14 of 7,509 pins over (from 109, worst 179.5 ps); top: passes | tile run 11 repaired, top run 13, sign-off | tile missed; top met |
| Port registers | within sign-off's window of the mean | tile: u_store/g_vector[3].held[19] 53.7 ps from the mean (limit 50.9 ps); top: u_bus_centre/centre[44] 51.4 ps, 2 of 190 over | tile run 11 repaired, top run 13, sign-off | missed by a few ps at each level |
| Step length, every weight word in use | at most 12,000 cycles | 10,102 cycles (`FIGURE step_cycles`) | testbench run `test=workload` | met in simulation |
| Coverage | 90% of lines and branches | 100% of lines, 99.54% of branches | bench, sign-off coverage | met |
| Tile size | about 23,000 cells; sign-off plans 46,000 and allows 1.5 times that | 51,267 at synthesis, 58,494 placed with the SRAMs (fill and taps aside) | tile run 11, sign-off size | size check passes; over the 23,000 estimate |
| Top size, own cells | about 16,500 cells | about 23,000 placed (fill, taps and tiles aside) | top runs 11 and 13 | over plan |
| Tile outline | 56% starting utilization | 192.240 x 189.000 um, 56.5% at the floorplan (floorplan check) | RTL freeze | met |
| Top outline | 2:1, channels at most 10 um | 877.896 x 438.920 um (2.0001:1), channels 9.984 um, spine 9.952 um | top runs 8 to 13 | met |
| Request-to-grant reserve | ECO arbiter delay + 30 ps | 128 ps held in the flow; flat, through the tile pins: setup slack 143.5 ps at SS, hold +26.3 ps at SS and +6.4 ps at FF | flat, tile run 11 repaired and top run 13 | met |
| SLVT share | at most 32% | tile 23.79%, top 24.94%, 8 tiles and top 23.85% | `make slvt-share` (tile run 7, top run 4) | met |
| Routing | M1 to M6 (tile), to M7 (top) | tile: no fault; top: no fault, every signal within M7 (6 passes, 6,747 to 0) | tile run 11 repaired, top run 13, sign-off | met |
| IR drop | 1% tile, 2% top a rail | tile: VDD 0.52%, VSS 0.55% at 73.85 mW on the workload (SRAMs from their Liberty views, an estimate); top: VDD 2.18% at u_tile7, VSS 3.38% in the spine's top row, each tile at 73.7 mW (its figure before the repair stage) | tile run 11 repaired, top run 13, sign-off | tile met; top missed |
| DRC, LVS | kit deck | tile: DRC passes (76 of 380 windows), LVS passes (metal and vias traced to the cells' pins; the kit has no device deck); top: DRC passes (775 of 3,872 windows), LVS passes | tile run 11 repaired, top run 13, sign-off | met on the windows drawn |

The tile is over its planned size because the function as specified needs
40 multipliers, 3,200 accumulator flops and about 1,200 SRAM output
registers, so the block holds about 465,000 placed cells against the
planned 200,000 (about 491,000 with fill and taps aside). `LANES` is 4:
at 2 the tile still has 49,003 cells and a workload step takes 19,789
cycles, above the 12,000-cycle goal.

## State

Figures in this section come from the runs named, on the flows of commit
71f3388, and their records (`runs/tile_route_3.rst`,
`runs/top_route_3.rst`). RTL freeze: the RTL of commit 0eadb68 is frozen;
the tile outline it fixes is 192.240 x 189.000 um (36,333 um2, 56% at the
floorplan). The top outline follows the floorplan: 877.896 x 438.920 um
(385,327 um2, 2.0001:1) with the top's units in a 40 um north margin.
Nothing is signed off.

- Tile run 11 with the repair stage (`make tile`): the stage on the
  routed database repairs slew, hold and setup on extracted wires,
  sizes the drivers of slow clock pins, and reroutes every net from its
  guides (clean in 7 passes). A first pass wrote its database after
  extraction, which dropped the router's patches and lost four M2
  shapes in the GDS; the stage now writes before extracting. Sign-off,
  one whole run with `--record` (`runs/signoff.csv`), power 73.85 mW:
  every check passes but slack (setup -4.1 ps, hold -10.6 ps at FF, 1 to
  3 endpoints) and clocks (14 slow clock pins, worst 67.9 ps; one port
  register 53.7 ps from the mean); drc ran on 76 of 380 windows.
- Top run 13: global routing holds M8 in its stack at no capacity, since
  with M7 on top the router drops M7 over the tiles (2.35 of 5.31 million
  tracks) and the spine overflowed (22,341 gcell edges in top run 11).
  With that, no overflow and no M8 wire; the top routed clean within M7
  in 6 passes. Port buffers stand at their ports, the reset synchronizer
  is in the centre, M7 and M8 straps run at half their pitch. Sign-off:
  routing, lvs, grid, power, crossings, gatesim and the rest pass; open
  are slack (setup -114.5 ps, hold -55.3 ps at a scan input), electrical
  (96 slew pins, worst 641 ps on the beat wires into top_beat), clocks
  (two port registers 51.4 ps from the mean against 50.9 ps) and IR drop
  (VDD 2.18% at a tile, from 3.75%; VSS 3.38% in the spine's top row,
  whose VSS rail no M5 strap reaches since the straps stop 1 um from the
  tiles). DRC passes on the 775 windows drawn, as do rtl and mutants;
  the run wrote its figures to `runs/signoff.csv`. levels stays open
  while the tile's own run does not pass.
- Top runs 12 and 14 tried the scheduler, then the gates of the top_beat
  select, in the spine: run 12 overflowed in global routing (7,319 gcell
  edges), run 14 was 70 ps worse after the tree. Neither is kept.
- Flat, both levels routed: core skew 124.6 ps at SS and 106.4 ps at FF
  (from 141.6 and 118.4 ps); flat SS setup -114.3 ps and hold -63.2 ps,
  FF hold -29.8 ps at the top's registers; inside the tiles SS setup
  -33.8 ps (u_tile5), FF hold -10.6 ps.

Closed: the specification, the reference model, the full RTL, the
testbench (four runs, coverage 100% of lines and 99.54% of branches, the
mutants check passing), the constraints by mode, scan at both levels
(tile 8 chains of 938 to 939 flops, top chains 64 to 71 of 500 to 509
flops), the clock trees of both levels, both levels routed clean and
streamed to GDS, the project's own checks (scan shift simulation of every
chain, four-state reset simulation of both levels, SLVT share, floorplan
check, flat timing and flat skew, each with a self-test that plants a
fault).

Open, each listed in `tb/pending` with its figure and cause:

- Top setup: the centre's beat reaches the sampler, and the frame buffer
  and scheduler reach top_beat, over long wires between the spine and the
  north margin, and the taps that the flow aligned with placement
  estimates lie 15 to 109 ps off those estimates once extracted (north_1
  84 ps before the centre's tap). Aligning every tap to the latest on the
  extracted top (a trial in a scratch session) made setup -172.4 ps, so
  the wires, not the taps, are the next work.
- Top slew on the beat wires, scan-input hold, two port registers, the
  spine's VSS rail (M5 straps to reach the top row), levels.
- Tile: one setup and one hold endpoint, 14 slow clock pins on gated
  leaves routed on M2 and M3, one port register.
- Core skew 124.6 ps against 100 ps: the tile's own spread (96.7 ps) and
  21 to 28 ps between the east and west tiles' clock pins.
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
| `make tile-place`, `make tile` | the tile through placement, or to GDS with the repair stage on the routed database |
| `make top-views TILE_ODB=...` | the tile's LEF and one Liberty view a corner, each in a session of its own |
| `make top-place`, `make top-cts`, `make top` | the top through placement, its tree, or to GDS within M7 (`TILE_ODB` names the routed tile for its views) |
| `make top-grt-probe`, `make top-final-connect` | the congestion of the tree's database; spare supply pins joined on the routed top |
| `make tile-routed-report` | slack, mean register arrival and clock slew of the routed tile at SS and FF |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain |
| `make four-state`, `make slvt-share` | four-state reset simulation, SLVT share |
| `make flat-timing`, `make clock-skew` | flat timing and clock arrival across both netlists at SS and FF |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make signoff` | rebuilds every level from a clean build folder and runs sign-off and the own checks |

Each own check has a `-selftest` target that plants a fault and passes
only when the check fails on it. `build/` holds every built file and is
never committed.
