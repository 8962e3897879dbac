# Inanga-VOC

Inanga-VOC is a sparse-GRU neural vocoder block in ASAP7 at 983.04 MHz. It
turns acoustic frames into 16-bit speech at 24 kHz, folded into eight
subtensors that are generated on a staggered wavefront, so each step yields
eight samples. A step runs a conditioning layer, a GRU and a dual softmax
(coarse byte, then fine byte) as INT8 block-sparse products on eight
identical hardened tiles (`voc_tile`, 13 SRAMs each) placed in a top
(`inanga_voc`) that holds the result bus, the sampler, the wavefront
scheduler, the AXI4-Stream feature and PCM ports and an AHB-Lite port.

![Routed top](runs/inanga_voc_run17_layout.png)

The picture is the flow's routing view of the routed top of top run 17:
eight tiles in two rows of four, the spine between the rows, the top's
units in the north margin (AHB slave, core registers, scheduler, sampler),
the frame buffer in the west margin and the PCM unfolder in the east one.
Signals stay within M7: the M7 wires (pink) over the tiles join the
spine to the north and south margins. The small boxes halfway up the
three channels beside the north row are the repeater bays, where the nets
that cross that row get a repeater.
The routed tile of tile run 11 is `runs/voc_tile_run11_layout.png`.

## Targets and results

The table below sets the specification's targets against the measured
figures. Each figure names the run that made it (records in `runs/`,
table in `runs/runs.csv`). Timing is at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV and the specification's uncertainty. Sign-off
figures come from `signoff run` on tile run 11 after its repair stage
and two repair rounds (flows of commit 314e277), and on top run 17 (RTL
and flows of commit 3818020), with parasitics extracted by sign-off; the top's figures through a tile rest on the routed tile's
Liberty views, and paths through the SRAMs on their typical-only views
(estimates).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 983.04 MHz (1017.25 ps) | setup +7.3 ps at SS (rb_gnt to grant); hold +16.3 ps at TT, +5.4 ps at FF | tile run 11 with two repair rounds, sign-off | met |
| Core clock, top | 983.04 MHz (1017.25 ps) | setup -31.5 ps at SS (6 endpoints, frame buffer through the scheduler's source mux to top_beat; run 16: -49.1 ps, 51 endpoints into the sampler); hold -9.0 ps at SS, -4.4 ps at FF at one endpoint (scan_in[70] to a scan input of the centre register) | top run 17, sign-off | setup missed by 31.5 ps; hold missed by 9.0 ps |
| Core skew, tiles and top | at most 100 ps | 115.7 ps at SS, 90.5 ps at FF (flat, both routed; 108.3 and 86.8 ps with top run 16); each tile 100.5 ps, the top's own registers 76.9 ps (the sampler's tap early once routed), tile means within 12.0 ps | tile run 11 with two repair rounds, top run 17, `make clock-skew` | missed at SS by 15.7 ps; met at FF |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | tile 51.8 ps worst (from 67.9 ps and 14 pins over after the repair stage); top: passes | tile run 11 with two repair rounds, top run 17, sign-off | met |
| Signal slew | at most 320 ps (sign-off) | tile: passes; top: 15 pins over at SS, worst 403.1 ps (33 in run 16) | tile run 11 with two repair rounds, top run 17, sign-off | top missed |
| Port registers | within sign-off's window of the mean | tile: all within (u_store/g_vector[3].held[19] moved up its tree); top: all within | tile run 11 with two repair rounds, top run 17, sign-off | met |
| Step length, every weight word in use | at most 12,000 cycles | 10,102 cycles (`FIGURE step_cycles`) | testbench run `test=workload` | met in simulation |
| Coverage | 90% of lines and branches | top 100% of lines, 99.54% of branches; tile with its own bench 673 of 673 lines, 319 of 319 branches | bench, sign-off coverage | met |
| Tile size | about 23,000 cells; sign-off plans 46,000 and allows 1.5 times that | 51,267 at synthesis, 58,494 placed with the SRAMs (fill and taps aside) | tile run 11, sign-off size | size check passes; over the 23,000 estimate |
| Top size, own cells | about 16,500 cells | about 23,000 placed (fill, taps and tiles aside) | top runs 11 and 13 | over plan |
| Tile outline | 56% starting utilization | 192.240 x 189.000 um, 56.5% at the floorplan (floorplan check) | RTL freeze | met |
| Top outline | 2:1, channels at most 10 um | 877.896 x 438.920 um (2.0001:1), channels 9.984 um, spine 9.952 um | top runs 8 to 13 | met |
| Request-to-grant reserve | ECO arbiter delay + 30 ps | 128 ps held in the flow; flat, through the tile pins: setup slack 252.6 ps at SS, hold +35.7 ps at SS and +27.6 ps at FF | flat, tile run 11 with two repair rounds and top run 17 | met |
| SLVT share | at most 32% | tile 19.55%, top 27.54%, 8 tiles and top 19.92% | `make slvt-share` (tile run 11 with two repair rounds, top run 17) | met |
| Routing | M1 to M6 (tile), to M7 (top) | tile: no fault; top: no fault, every signal within M7 (0 violations after 40 passes) | tile run 11 with two repair rounds, top run 17, sign-off | met |
| IR drop | 1% tile, 2% top a rail | tile: VDD 0.52%, VSS 0.55% at 73.86 mW on the workload (SRAMs from their Liberty views, an estimate); top: VDD 1.50%, VSS 1.64%, each tile at 73.7 mW | tile run 11 with two repair rounds, top run 17, sign-off (`--only`) | met |
| DRC, LVS | kit deck | tile: DRC passes (76 of 380 windows), LVS passes (metal and vias traced to the cells' pins; the kit has no device deck); top run 17: LVS passes, DRC not finished (run 16: DRC passed on 775 of 3,872 windows) | tile run 11 with two repair rounds, top runs 16 and 17, sign-off | tile met on the windows drawn; top DRC unchecked on run 17 |

The tile is over its planned size because the function as specified needs
40 multipliers, 3,200 accumulator flops and about 1,200 SRAM output
registers, so the block holds about 465,000 placed cells against the
planned 200,000 (about 491,000 with fill and taps aside). `LANES` is 4:
at 2 the tile still has 49,003 cells and a workload step takes 19,789
cycles, above the 12,000-cycle goal.

## State

Figures in this section come from the runs named and their records
(`runs/tile_route_4.rst`, `runs/top_route_6.rst`): tile run 11 with its
repair stage and two repair rounds (flows of commit 314e277), and top
run 17 (RTL and flows of commit 3818020). RTL freeze: the RTL of commit
0eadb68 is frozen; the one change since, the sampler's first stage, keeps
the port trace of every bench run identical to it (`make trace-compare`).
The tile outline is 192.240 x 189.000 um (36,333 um2, 56% at the
floorplan); the top outline is 877.896 x 438.920 um (385,327 um2,
2.0001:1) with the top's units in a 40 um north margin. Both meet the
specification's die-area goals.
The tile is signed off (SIGNOFF PASS); the top is not.

- Tile run 11 (`make tile-repair`) is the tile of record. Sign-off, one
  whole run with `--record` (`build/signoff/tile_rr7`): setup +7.3 ps at
  SS, hold +5.4 ps at FF, clock slew 51.8 ps worst at TT (limit 60),
  every port register within the window, IR drop VDD 0.52%, VSS 0.55% at
  73.86 mW, drc on 76 of 380 windows. Verdict: SIGNOFF PASS. The tile's
  own testbench (`tb/tile`), added to its sign-off since, takes its
  mutants to 28 of 30 and 17 of 20 control (checks run with `--only`).
- Top run 17 (`make top`, eight pinned cores) is the top of record. The
  sampler registers the broadcast beat raw in its first stage, and
  repeater bays halfway up the channels beside the north row give 140 of
  the 313 nets that cross it a repeater. Against top run 16, setup went
  from -49.1 ps (51 endpoints) to -31.5 ps (6 endpoints, the frame
  buffer's beat through the scheduler's source mux to the spine), and
  slew pins from 33 to 15. One hold miss appeared, -9.0 ps at a scan
  input port that the flow's SDC leaves free. Sign-off, one whole run
  with `--record` (`build/signoff/top_r17`) judged every check up to
  power (slack and electrical open, the rest passing), then was ended by
  the machine's out-of-memory killer, so no verdict and no figures were
  recorded. IR drop, DRC, LVS, routing and levels ran again with `--only`
  (`build/signoff/top_r17_rest`): IR drop (VDD 1.50%, VSS 1.64%), LVS
  and routing pass; DRC and levels had not ended when this commit was
  made, so they are unchecked on run 17 (both passed on run 16).
- Flat, both levels routed: core skew 115.7 ps at SS (108.3 ps with run
  16) and 90.5 ps at FF. Each tile spreads 100.5 ps on its own, and the
  sampler's registers now arrive 7 ps before the earliest tile register.
  Flat timing: SS setup -31.5 ps and hold -11.7 ps at the top's own
  endpoints, FF setup +224.1 ps and hold +1.1 ps; inside the tiles SS
  setup +11.5 ps and hold +28.3 ps. Request to grant holds 252.6 ps of
  setup at SS, above the 128 ps kept for the ECO's arbiter.
- ECO revision: its RTL (`make eco-rtl`) and bench (`make eco-bench`)
  are built and pass, with the level-priority rule checked by a bound
  checker that fails on the base revision; its sign-off function checks
  pass. The scripted ECO on the routed top (`make top-eco`) was tried on
  a copy of top run 16 only: 119 cells added, none moved, 0 routing
  violations, frozen and equivalence checks passing; it has not run on
  the top of record.

Closed: the specification, the reference model, the full RTL, the
testbenches (top bench five runs, coverage 100% of lines and 99.54% of
branches, the mutants check passing; tile bench nine runs), the port
trace comparison with the frozen RTL, the constraints by mode, scan at
both levels, the clock trees of both levels, both levels routed clean
and streamed to GDS, the tile's sign-off, the top's clocks, static IR
drop and power, and the project's own checks (scan shift simulation of
every chain, four-state reset simulation of both levels, SLVT share,
floorplan check, flat timing and flat skew, trace comparison, each with a
self-test that plants a fault).

Open, each listed in `tb/pending` with its figure and cause:

- Top setup -31.5 ps (six endpoints from the frame buffer through the
  scheduler's source mux to the spine), hold -9.0 ps at one scan input,
  and 15 slew pins on crossing nets without a bay repeater.
- Core skew 115.7 ps at SS against 100 ps: the tile's own spread of
  100.5 ps (delay buffers that the tree builder put ahead of some clock
  gates) and the top's taps, aligned on estimates, apart once routed.
- The ECO on the top of record, its whole sign-off and the hand-off;
  release 1.0.
- The bench takes 45.6 s for its five runs, above the 40 s asked for.

`signoff` accepts one list of open items, so `tb/pending` also holds the
sign-off rows.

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
| `make ci` | model unit tests, four-state simulation and its self-test, lock, design, bench, mutants and coverage, the tile bench, the trace comparison and its self-test, the tile through global placement, early sign-off at both levels, the floorplan check and its self-test (about 55 minutes) |
| `make cases` | regenerates `tests/cases/` |
| `make bench`, `make tile-bench` | builds the top's or the tile's testbench and runs every run |
| `make trace-compare` | port trace of every bench run on `rtl/` against the RTL frozen at 0eadb68, cycle by cycle (`-selftest` delays `pcm_tvalid` a cycle) |
| `make eco-rtl`, `make eco-bench` | the ECO revision's RTL as a patched copy of `rtl/`, and its bench with the level-priority checker |
| `make tile-place`, `make tile` | the tile through placement, or to GDS with the repair stage on the routed database |
| `make tile-repair`, `make top-repair` | repair rounds on sign-off's parasitics of the routed level: two on the tile (the tile of record, in `make signoff`), one on the top (not in the top of record, and not in `make signoff`) |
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
