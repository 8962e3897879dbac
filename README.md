# Inanga-VOC

Inanga-VOC is a sparse-GRU neural vocoder block in ASAP7 at 983.04 MHz. It
turns acoustic frames into 16-bit speech at 24 kHz, folded into eight
subtensors that are generated on a staggered wavefront, so each step yields
eight samples. A step runs a conditioning layer, a GRU and a dual softmax
(coarse byte, then fine byte) as INT8 block-sparse products on eight
identical hardened tiles (`voc_tile`, 13 SRAMs each) placed in a top
(`inanga_voc`) that holds the result bus, the sampler, the wavefront
scheduler, the AXI4-Stream feature and PCM ports and an AHB-Lite port.

![Routed top](runs/inanga_voc_release2_layout.png)

The picture is the flow's own routing view (the final report's
`final_routing` image, copied from the build) of the top of record,
release run 2's top after its six repair rounds (`runs/release_2.rst`):
eight tiles in two rows of four, the spine between the rows, the top's
units in the north margin (AHB slave, core registers, scheduler,
sampler), the frame buffer in the west margin and the PCM unfolder in
the east one. Signals stay within M7: the M7 wires (pink) over the tiles
join the spine to the north and south margins. The small boxes halfway
up the channels beside the north row are the repeater bays, where the
nets that cross that row get a repeater. The earlier top of record, top
run 17, is `runs/inanga_voc_run17r3w_layout.png`.
The routed tile of tile run 11 is `runs/voc_tile_run11_layout.png`.

## Targets and results

The table below sets the specification's targets against the measured
figures. Each figure names the run that made it (records in `runs/`,
table in `runs/runs.csv`). Timing is at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV and the specification's uncertainty. Sign-off
figures come from `signoff run` on tile run 11 after its repair stage
and three repair rounds (flows of commit 9d865cd; release run 2 rebuilt
it with the same figures), and on release run 2's top after its six
repair rounds (RTL of commit c382637; stage keys of commits df49bea,
73c6d60, cbeee68, e978ccd and 25b922c; whole run on commit 517e498,
`runs/release_2.rst`), whole runs with `--record`, with parasitics
extracted by sign-off; flat figures from `make flat-timing` and the `make
clock-skew` script on release run 2's routed tile and top
(`build/flat_r6`). The top's figures through a
tile rest on the routed tile's Liberty views, and paths through the
SRAMs on their typical-only views (estimates). The ECO revision's
figures come from its whole sign-off with `--record` on release run 2's
top of record after `make top-eco` (commit aa15319; see the state section).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 983.04 MHz (1017.25 ps) | setup +16.5 ps at SS; hold +15.6 ps at SS, +5.3 ps at FF | tile run 11 with three repair rounds, sign-off (`--record`) | met |
| Core clock, top | 983.04 MHz (1017.25 ps) | setup +17.3 ps at SS (frame buffer through the scheduler to top_beat[23]); hold +24.0 ps at SS, +15.7 ps at TT, +7.1 ps at FF | release run 2's top with six repair rounds, sign-off (`--record`, SIGNOFF PASS) | met |
| Core skew, tiles and top | at most 100 ps | 92.4 ps at SS, 72.0 ps at FF (flat, both routed); at SS tiles 539.1 to 620.7 ps, the top's own registers 528.3 to 610.5 ps; each tile 79.8 ps, the top's own 82.2 ps | release run 2's tile and top with six repair rounds, `make clock-skew` script (`build/flat_r6`) | met |
| Flat timing | clean at SS and FF | SS setup +17.3 ps, hold +12.6 ps; FF setup +212.4 ps, hold +5.3 ps (inside the tiles) | release run 2's tile and top with six repair rounds, `make flat-timing` (`build/flat_r6`) | met |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | tile 51.8 ps worst; top 33.4 ps worst | tile run 11 with three repair rounds, release run 2's top, sign-off | met |
| Signal slew | at most 320 ps (sign-off) | tile: passes; top: no cell pin over, worst 307.1 ps (_234_/A2); but 25 of the tiles' 808 input pins over 320 ps at SS (up to 514.9 ps at u_tile3/rb_rx_tag[3]), which sign-off does not judge since the tile's Liberty views give its pins no limit | tile run 11 with three repair rounds, release run 2's top with six rounds, sign-off; tile pins from a script on sign-off's parasitics | met at the cells' pins; not at 25 tile pins |
| Port registers | within sign-off's window of the mean | tile: all within (port skew 23.6 ps); top: all within (port skew 33.5 ps at SS, window 50.9 ps) | tile run 11 with three repair rounds, release run 2's top, sign-off | met |
| Step length, every weight word in use, the same number of words of each layer in every tile | at most 12,000 cycles | 10,102 cycles (`FIGURE step_cycles`) | testbench run `test=workload` | met in simulation |
| Coverage | 90% of lines and branches | top 100% of lines, 99.54% of branches; tile with its own bench 673 of 673 lines, 319 of 319 branches | bench, sign-off coverage | met |
| Tile size | about 23,000 cells; sign-off plans 46,000 and allows 1.5 times that | 51,254 at synthesis, 58,494 placed with the SRAMs (fill and taps aside) before the third repair round, which added 93 | tile run 11, sign-off size | size check passes; over the 23,000 estimate |
| Top size, own cells | about 16,500 cells | 17,720 at synthesis; 24,817 placed (sign-off's placement count, tiles aside) | release run 2's top, sign-off | over plan |
| Tile outline | 56% starting utilization | 192.240 x 189.000 um, 56.5% at the floorplan (floorplan check) | RTL freeze | met |
| Top outline | 2:1, channels at most 10 um | 877.896 x 438.920 um (2.0001:1), channels 9.984 um, spine 9.952 um | top runs 8 to 13 | met |
| Request-to-grant reserve | ECO arbiter delay + 30 ps | 128 ps held in the flow; flat, through the tile pins: setup slack 302.4 ps at SS, hold +54.4 ps at SS; after the ECO 94.1 ps at SS | flat, release run 2's tile and top (`build/flat_r6`) and its ECO (`build/flat_eco`) | met |
| SLVT share | at most 32% | tile 19.53%, top 26.54%, 8 tiles and top 19.86% | `make slvt-share` script on release run 2's tile and top with six repair rounds | met |
| Routing | M1 to M6 (tile), to M7 (top) | tile: no fault; top: no fault, 25,614 signal nets, none open, none above M7 | tile run 11 with three repair rounds, release run 2's top, sign-off (`--record`) | met |
| IR drop | 1% tile, 2% top a rail | tile: 0.55% on the worst rail at 73.83 mW on the workload (SRAMs from their Liberty views, an estimate); top: 1.64% on the worst rail (VSS, 11.5 mV), VDD 1.50%, 595.1 mW with each tile at 73.7 mW | tile run 11 with three repair rounds, release run 2's top, sign-off (`--record`) | met |
| DRC, LVS | kit deck | tile and top: DRC (775 of the top's 3,872 windows, the deck's choice) and LVS pass (metal and vias traced to the cells' pins; the kit has no device deck) | tile run 11 with three repair rounds, release run 2's top, sign-off (`--record`) | met |

The tile is over its planned size because the function as specified needs
40 multipliers, 3,200 accumulator flops and about 1,200 SRAM output
registers, so the block holds about 465,000 placed cells against the
planned 200,000 (about 491,000 with fill and taps aside). `LANES` is 4:
at 2 the tile still has 49,003 cells and a workload step takes 19,789
cycles, above the 12,000-cycle goal.

## State

Figures in this section come from the runs named and their records
(`runs/tile_route_5.rst`, `runs/top_route_6.rst` to
`runs/top_route_11.rst`, `runs/release_2.rst`): tile run 11 with its
repair stage and three repair rounds (flows of commit 9d865cd), rebuilt
by release run 2 with the same figures, and release run 2's top (RTL of
commit c382637 with the AHB slave's mend; its route stage under the
stage keys of commit df49bea, its first three repair rounds under those
of commit 73c6d60, its fourth and fifth of commit e978ccd and its sixth
of commit 25b922c; whole sign-off on commit 517e498). RTL
freeze: the RTL of commit 0eadb68 is frozen. Two changes follow it. The
sampler's first stage keeps the port trace of every bench run identical
to it. The AHB slave's crossing (commit c382637) holds its FIFO entry,
write pointer and read acknowledge at every edge that samples `hresetn`
low, so a posted write whose data phase `hresetn` cuts is abandoned. It
changes the AHB read data of the two runs in which `hresetn` cuts such a write
(`registers`, `cutwrite`; `tb/trace_differ.txt`) and no other port or run
(`make trace-compare`). The tile outline is 192.240 x 189.000 um
(36,333 um2, 56% at the floorplan); the top outline is 877.896 x 438.920
um (385,327 um2, 2.0001:1) with the top's units in a 40 um north margin.
Both meet the specification's die-area goals.
Both levels and both revisions are signed off on the RTL of this commit
(SIGNOFF PASS, whole runs with `--record`): the tile of record, release
run 2's top below and its ECO, and flat timing and the flat core skew
pass on both revisions.

- Tile of record: tile run 11 after its repair stage and three repair
  rounds (`make tile-repair`). The third round brings the registers'
  clock arrivals within 75 ps: it takes out the two delay buffers that
  the tree builder had put ahead of clock gates (1,369 registers late by
  24 to 34 ps once routed) and feeds two late leaves from a buffer of
  their own. Sign-off, one whole run with `--record`
  (`build/signoff/tile_rr8`): SIGNOFF PASS, 28 checks passing; setup
  +16.5 ps at SS, hold +5.3 ps at FF, clock skew 74.1 ps (93.6 ps before
  the round), clock slew 51.8 ps worst at TT, IR drop 0.55% at 73.83 mW,
  DRC and LVS passing. Its views were written again (`make top-views`).
- Top of record: release run 2's top, rebuilt by `make signoff` from
  a clean clone with the AHB slave's mend (eight threads pinned to cores
  0 to 7). The route stage routed it with no marker; six repair rounds
  on sign-off's parasitics followed, each rerouting only the nets that it
  touches with every other net held as special wires, each followed by
  sessions of the router's rule check. Round 1 rerouted 4,801 nets and
  its checks were clean at session 69; round 2 added 140 cells (2,703
  nets, clean at session 19); round 3, on the settings that closed top
  run 17, took setup from -13.2 to +17.5 ps at SS and widened four slew
  nets; round 4 (`flow/top/slew_driver.tcl`) put a `BUFx12f` beside the
  arbiter's `AND5x1` that drove one of them (34 nets, clean at session
  3); round 5 (the same script, `REPAIR_TILE_PIN_SLEW_PS=320`) gave the
  tiles' input pins over 320 ps at SS stronger drivers or a repeater and
  a route on M5 and up (60 drivers resized, 9 repeaters, 549 nets, clean
  at session 12), which closed flat timing; round 6 (the third round's
  settings) lifted the clock taps `north_2` and `north_1`, the top's
  earliest registers, by one delay buffer each for the flat core skew and
  put two hold buffers on a scan input that round 5's reroutes had
  slowed (69 nets, clean at session 5). Whole sign-off with `--record`
  (`build/signoff/inanga_voc` of the release clone, 68 min): SIGNOFF PASS,
  28 checks passing, among them slack (setup +17.3 ps at SS, from
  `u_frame_buffer/advance` to `u_bus_centre/top_beat[23]`; hold +24.0 ps
  at SS, +15.7 ps at TT, +7.1 ps at FF), electrical (no slew pin over 320
  ps, worst 307.1 ps at `_234_/A2`), clocks (clock slew 33.4 ps at TT,
  port skew 33.5 ps), equivalence with the synthesised netlist, rtl,
  crossings, DRC (775 windows), routing (25,614 signal nets, none open,
  none above M7), LVS, IR drop (VDD 1.50%, VSS 1.64%), power (595.1 mW),
  bench, coverage, gatesim, mutants and the die-area goals. The top's
  abstract and Liberty views were written from it (`make block-views`'
  base rule: 407 pins, VDD and VSS among them; largest table values
  1,287.3, 971.7 and 806.8 ps at SS, TT and FF).
- Flat timing on release run 2's tile and top (`make flat-timing` and
  the `make clock-skew` script, `build/flat_r6`): SS setup +17.3 ps,
  hold +12.6 ps; FF setup +212.4 ps, hold +5.3 ps (inside the tiles);
  core clock spread 92.4 ps at SS (tiles 539.1 to 620.7 ps, the top's
  own registers from 528.3 ps) and 72.0 ps at FF. Sign-off judges slew at the cells' pins by
  their Liberty limits, and the tile's Liberty views give the tile's
  pins none: on the top of record's sign-off parasitics 25 of the tiles'
  808 input pins still read over 320 ps at SS (514.9 ps at
  `u_tile3/rb_rx_tag[3]`).
- Earlier top of record, top run 17 with three repair rounds (AHB slave
  before the mend; `runs/top_route_10.rst`, `runs/top_route_11.rst`):
  SIGNOFF PASS with setup +14.7 ps at SS and hold +6.5 ps at FF; flat
  timing clean at SS and FF and core skew 96.3 ps at SS (`build/flat_rec4`).
  Its netlist is not the RTL of this commit.
- ECO revision (level priority in the result bus arbiter): the new
  cells are legalized with 8 sites free on each side in the ECO's room,
  and the held clock trunks' shapes are not grown (`flow/top/eco.tcl`,
  `flow/top/eco_route_layers.tcl`; with grown shapes no run's rule-check
  sessions converged, `runs/release_2.rst`, section 6). With
  both changes, `make top-eco` on release run 2's top of record (six
  threads, 65 min) added 122 cells with its sizing and hold buffers, used
  25 spare gates, removed 71 cells of the base arbiter, routed 288 nets
  with no violation, and its rule-check sessions were clean at the 16th
  (markers between an ECO net and another: 87, 73, 18, 14, 11, 8, 3, 0);
  the request to grant loop reads 203.5 ps at SS on the flow's extraction
  (331.7 ps before), and the frozen tiles check passes. Whole sign-off
  of the ECO revision with `--record` (`build/signoff/inanga_voc_eco`, 70
  min): SIGNOFF PASS, 29 checks passing, among them slack (setup +17.4
  ps at SS, hold +23.6 ps at SS and +7.1 ps at FF), electrical (worst
  307.1 ps), clocks (port skew 34.2 ps), frozen (no change to the tiles'
  ports, pins, outline or clock tree), DRC, LVS, routing (25,690 signal
  nets), IR drop (1.64%) and the ECO's goals (122 cells added of 140, 0
  moved of 10). Flat timing on it (`build/flat_eco`): SS setup +17.4
  ps, hold +12.3 ps, request to grant through the tile pins +94.1 ps;
  FF +213.1 and +5.3 ps; core clock spread 91.4 ps at SS and 71.2 ps at
  FF. Its views were written from that sign-off (`make block-views`' ECO
  rule; 407 pins, largest table values 1,295.1, 979.5 and 814.1 ps).
- `make signoff` runs in stages that a later session resumes
  (`scripts/signoff_all.sh`): release run 2 has built the tile and its
  rounds (tile-signoff PASS, every recorded figure equal to the tile of
  record's), the top's route stage, its six rounds, the top's whole
  sign-off, the ECO and the ECO revision's whole sign-off, every stage
  of `scripts/signoff_all.sh`; some stamps were carried to new keys by hand where only
  records, open rows or code that the stage does not run changed, each
  recorded in `runs/release_2.rst`.

Closed: the specification, the reference model, the full RTL, the
testbenches (top bench six runs, coverage 100% of lines and 99.54% of
branches, the mutants check passing; tile bench nine runs), the port
trace comparison with the frozen RTL, the constraints by mode, scan at
both levels, the clock trees of both levels, both levels routed clean
and streamed to GDS on the RTL of this commit, the sign-off of both
levels and of the ECO revision (SIGNOFF PASS, DRC and LVS included), the
scripted ECO on the routed top, static IR drop and power, flat timing and
the flat core skew at SS and FF in both revisions, the hand-off views of
both revisions (`make handoff`, `runs/handoff_manifest.tsv`), and the
project's own
checks (scan shift simulation of every chain, four-state reset
simulation of both levels, SLVT share, floorplan check, flat timing and
flat skew, trace comparison, frozen tiles of the ECO, the ECO bench's
directed run, each with a self-test that plants a fault).

Open, each listed in `tb/pending` with its figure and cause:

- 25 of the tiles' 808 input pins read over 320 ps of slew at SS on the
  top of record (514.9 ps worst), which sign-off does not judge: 18 on
  9 spine nets to tiles 3 and 7, which a repeater in the spine would
  split, and 7 scan inputs up the channels beside the south row, which
  have no site rows for a repeater; flat timing passes
  (`tile_pin_slew`).
- The ECO's rule-check sessions converge only without the held clock
  trunks' grown shapes, so its routing, like the rounds', keeps only the
  minimum spacing from the trunks (`eco_script`, `held_rule_spacing`).
- The top's abstract and Liberty views of both revisions have not been
  read into a test top or compared with flat timing (`block_views`).
- The repair rounds' held routing keeps only the minimum spacing from
  held nets whose rule asks for more (the clock trunks): after the fifth
  round four rerouted nets beside the clock root net took a scan input's
  hold to -21.0 ps at SS, which the sixth round's hold buffers mended;
  the coupling stays, and the ECO's own routing no longer grows the
  trunks' shapes either (`held_rule_spacing`).
- Release run 2's stages are not exactly what one unbroken `make
  signoff` from a clean checkout gives: some stamps and kept inputs were
  carried to new keys by hand, each recorded (`top_rebuild`).
- The testbench holds the staging register to its contents across
  `hresetn` (`cutwrite` and the reset sweep), which the interface leaves
  undefined after either reset.
- The bench takes 48.5 s for its six runs, above the 40 s asked for.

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
| `make ci` | model unit tests, four-state simulation and its self-test, lock, design, bench, mutants and coverage, the tile bench, the trace comparison and its self-test, the tile through global placement, early sign-off at both levels, the floorplan check and its self-test, the ECO revision's bench and its self-test |
| `make cases` | regenerates `tests/cases/` |
| `make bench`, `make tile-bench` | builds the top's or the tile's testbench and runs every run |
| `make trace-compare` | port trace of every bench run on `rtl/` against the RTL frozen at 0eadb68, cycle by cycle; a run listed in `tb/trace_differ.txt` must differ in its listed ports alone (`-selftest` delays `pcm_tvalid` a cycle, and lists a run that matches) |
| `make eco-rtl`, `make eco-bench` | the ECO revision's RTL as a patched copy of `rtl/`, and its bench with the level-priority checker (`eco-bench-selftest`: the directed run must fail on the base revision) |
| `make tile-place`, `make tile` | the tile through placement, or to GDS with the repair stage on the routed database |
| `make tile-repair`, `make top-repair` | repair rounds on sign-off's parasitics of the routed level: three on the tile, the last with the skew step (the tile of record, in `make signoff`), three on the top, the third with few changes, upper layers for long nets and the earliest tap lifted, each with held routing and rule-check sessions (in `make top` and `make signoff`) |
| `make top-route-sessions`, `make top-repair-finish` | the held routing and rule-check sessions alone on a work folder, and its fill, GDS and supply joins |
| `make top-views TILE_ODB=...` | the tile's LEF and one Liberty view a corner, each in a session of its own |
| `make top-place`, `make top-cts`, `make top` | the top through placement, its tree, or to GDS within M7 (`TILE_ODB` names the routed tile for its views) |
| `make top-grt-probe`, `make top-final-connect` | the congestion of the tree's database; spare supply pins joined on the routed top |
| `make tile-routed-report` | slack, mean register arrival and clock slew of the routed tile at SS and FF |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain |
| `make four-state`, `make slvt-share` | four-state reset simulation, SLVT share |
| `make flat-timing`, `make clock-skew` | flat timing and clock arrival across both netlists at SS and FF |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make signoff` | rebuilds both levels and the ECO from committed files and runs sign-off on the tile, the top and the ECO revision, then the own checks; it runs in stages that a later `make signoff` on the same build folder resumes (`scripts/signoff_all.sh`: a stage runs again only when the committed content that it reads changes) |
| `make signoff-stages`, `make signoff-clean` | each stage's key and whether it is done, with its time and commit; an empty build folder for the next `make signoff` |
| `make block-views` | the top's abstract LEF and Liberty views at SS, TT and FF for each revision, one session a corner, on sign-off's extraction |
| `make handoff`, `make handoff-manifest` | the hand-off views of both revisions with their manifest (`doc/handoff.rst`) |
| `make top-eco`, `make top-eco-signoff` | the scripted ECO on the routed base top, and its sign-off (`make top-eco-route-sessions TOP_SESSION_FIRST=N` and `make top-eco-finish` resume it after its sessions ran out) |

Each own check has a `-selftest` target that plants a fault and passes
only when the check fails on it. `build/` holds every built file and is
never committed.
