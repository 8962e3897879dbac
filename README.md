# Inanga-VOC

Inanga-VOC is a sparse-GRU neural vocoder block in ASAP7 at 983.04 MHz. It
turns acoustic frames into 16-bit speech at 24 kHz, folded into eight
subtensors that are generated on a staggered wavefront, so each step yields
eight samples. A step runs a conditioning layer, a GRU and a dual softmax
(coarse byte, then fine byte) as INT8 block-sparse products on eight
identical hardened tiles (`voc_tile`, 13 SRAMs each) placed in a top
(`inanga_voc`) that holds the result bus, the sampler, the wavefront
scheduler, the AXI4-Stream feature and PCM ports and an AHB-Lite port.

![Routed top](runs/inanga_voc_run17r_layout.png)

The picture is the flow's routing view of the top of record, top run 17
after its repair round and the rule-check sessions (`runs/top_route_8.rst`):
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
and three repair rounds (flows of commit 9d865cd), and on top run 17 after
its repair round and rule-check sessions (RTL of commit 3818020, flows of
commits d04c182 to 4774f62, `runs/top_route_8.rst`), and on the ECO
revision of that top and two further repair rounds on it (flows of
commits b72db2b and e507985, `runs/top_route_9.rst`), with parasitics
extracted by sign-off; the
top's figures through a tile rest on the routed tile's Liberty views,
and paths through the SRAMs on their typical-only views (estimates).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 983.04 MHz (1017.25 ps) | setup +16.5 ps at SS; hold +15.6 ps at SS, +5.3 ps at FF | tile run 11 with three repair rounds, sign-off (`--record`) | met |
| Core clock, top | 983.04 MHz (1017.25 ps) | setup -12.3 ps at SS (2 endpoints, frame buffer through the scheduler's source mux to top_beat[60]); hold passes at every corner. A second repair round on it: -0.8 ps at 1 endpoint (top_beat[52]), hold passing (sign-off `--only`, no whole run) | top run 17 with its repair round and rule-check sessions, sign-off (`--record`); second round `runs/top_route_9.rst` | setup missed by 12.3 ps (0.8 ps after the second round); hold met |
| Core skew, tiles and top | at most 100 ps | 98.1 ps at SS, 72.6 ps at FF (flat, both routed; 95.0 and 70.1 ps on top run 17 before its repair round); each tile 79.8 ps at SS, the top's own registers 75.3 ps; ECO revision 99.6 ps at SS, 72.9 ps at FF; the second repair round's top 101.6 ps at SS (over) | tile run 11 with three repair rounds, top of record and its ECO, `make clock-skew` | met on the top of record, under 2 ps to spare |
| Flat timing | clean at SS and FF | SS setup -12.3 ps (top_beat[60]), hold -2.2 ps (request to grant, arbiter first_mask[1]); FF setup +227.4 ps, hold -4.8 ps (tile beat pins into the centre register); inside the tiles FF hold +5.3 ps. ECO revision: SS setup -9.9 ps, hold +2.2 ps; FF hold -5.6 ps | tile run 11 with three repair rounds, top of record and its ECO, `make flat-timing` | missed at the top |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | tile 51.8 ps worst; top: passes | tile run 11 with three repair rounds, top of record, sign-off | met |
| Signal slew | at most 320 ps (sign-off) | tile: passes; top: 5 pins over at SS, worst 406.6 ps (15 on run 17 before its repair round; 11 others, worst 478.4 ps, after a second round) | tile run 11 with three repair rounds, top of record, sign-off; second round `runs/top_route_9.rst` | top missed |
| Port registers | within sign-off's window of the mean | tile: all within (port skew 23.6 ps); top: all within | tile run 11 with three repair rounds, top of record, sign-off | met |
| Step length, every weight word in use | at most 12,000 cycles | 10,102 cycles (`FIGURE step_cycles`) | testbench run `test=workload` | met in simulation |
| Coverage | 90% of lines and branches | top 100% of lines, 99.54% of branches; tile with its own bench 673 of 673 lines, 319 of 319 branches | bench, sign-off coverage | met |
| Tile size | about 23,000 cells; sign-off plans 46,000 and allows 1.5 times that | 51,254 at synthesis, 58,494 placed with the SRAMs (fill and taps aside) before the third repair round, which added 93 | tile run 11, sign-off size | size check passes; over the 23,000 estimate |
| Top size, own cells | about 16,500 cells | about 23,000 placed (fill, taps and tiles aside) | top runs 11 and 13 | over plan |
| Tile outline | 56% starting utilization | 192.240 x 189.000 um, 56.5% at the floorplan (floorplan check) | RTL freeze | met |
| Top outline | 2:1, channels at most 10 um | 877.896 x 438.920 um (2.0001:1), channels 9.984 um, spine 9.952 um | top runs 8 to 13 | met |
| Request-to-grant reserve | ECO arbiter delay + 30 ps | 128 ps held in the flow; flat, through the tile pins: setup slack 278.1 ps at SS, hold -2.2 ps at SS and +0.4 ps at FF | flat, tile run 11 with three repair rounds and the top of record | setup met; flat hold missed at SS |
| SLVT share | at most 32% | tile 19.55%, top 27.54%, 8 tiles and top 19.92% | `make slvt-share` (tile run 11 with two repair rounds, top run 17) | met |
| Routing | M1 to M6 (tile), to M7 (top) | tile: no fault; top of record: no fault, every signal within M7 (sign-off's routing check on its own, `--only`, after the whole run's was ended by the out-of-memory killer) | tile run 11 with three repair rounds, top of record, sign-off | met |
| IR drop | 1% tile, 2% top a rail | tile: 0.55% on the worst rail at 73.83 mW on the workload (SRAMs from their Liberty views, an estimate); top: 1.64% on the worst rail (11.5 mV), 595.1 mW with each tile at 73.7 mW | tile run 11 with three repair rounds, top of record, sign-off | met |
| DRC, LVS | kit deck | tile: DRC and LVS pass (metal and vias traced to the cells' pins; the kit has no device deck); top of record: DRC passes on all 775 windows, LVS passes | tile run 11 with three repair rounds, top of record, sign-off | met |

The tile is over its planned size because the function as specified needs
40 multipliers, 3,200 accumulator flops and about 1,200 SRAM output
registers, so the block holds about 465,000 placed cells against the
planned 200,000 (about 491,000 with fill and taps aside). `LANES` is 4:
at 2 the tile still has 49,003 cells and a workload step takes 19,789
cycles, above the 12,000-cycle goal.

## State

Figures in this section come from the runs named and their records
(`runs/tile_route_5.rst`, `runs/top_route_6.rst` to `runs/top_route_9.rst`;
the ECO and the second repair round with flows of commits b72db2b to
e507985):
tile run 11 with its repair stage and three repair rounds (flows of
commit 9d865cd), and top run 17 (RTL and flows of commit 3818020) with
its repair round (commit d04c182) and rule-check sessions (commits
7f42a9c to 4774f62). RTL
freeze: the RTL of commit 0eadb68 is frozen; the one change since, the
sampler's first stage, keeps the port trace of every bench run identical
to it (`make trace-compare`). The tile outline is 192.240 x 189.000 um
(36,333 um2, 56% at the floorplan); the top outline is 877.896 x 438.920
um (385,327 um2, 2.0001:1) with the top's units in a 40 um north margin.
Both meet the specification's die-area goals.
The tile is signed off (SIGNOFF PASS); the top is not.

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
- Top of record: top run 17 with its repair round (`runs/top_route_7.rst`)
  and the rule-check sessions that followed (`runs/top_route_8.rst`,
  `build/flow/top`). The repair round routes only the nets that it
  touches, every other net held as a special wire; the router does not
  hold them to the end-of-line and corner rules against held metal, and
  sign-off's routing check had found 62 markers there. The router's own
  rule check, in sessions of its own around the nets routed since the
  last one, sent 62, then 23 and a few more nets back to routing, with
  the spots of the markers kept out on M3 and above, until no marker
  named a rerouted net and another (about 75 minutes in all). Whole
  sign-off with `--record` (`build/signoff/inanga_voc`): setup -12.3 ps
  at SS at 2 endpoints (the beat path into top_beat[60]), hold passing,
  5 slew pins over 320 ps (worst 406.6 ps), clocks, LVS, IR drop, power,
  bench, gatesim, mutants, equivalence, DRC (all 775 windows), levels
  and the die-area goals passing (26 checks); its routing check
  was ended by the out-of-memory killer while the ECO ran beside it,
  and passed when run again on its own (`--only routing`,
  `build/signoff/inanga_voc_routing`, 25.6 min): the 62 markers of the
  repair round are gone.
- Flat, both levels routed, the tile after its third round and the top
  of record: core skew 98.1 ps at SS and 72.6 ps at FF (`make
  clock-skew`; 95.0 and 70.1 ps on run 17 before its repair round), and `make
  flat-selftest` catches every planted fault (on run 17). Flat timing:
  SS setup -12.3 ps (the beat path) and hold -2.2 ps (request to grant,
  at the arbiter's first_mask[1]); FF hold -4.8 ps (the tiles' beat pins
  into the centre register); inside the tiles FF hold +5.3 ps. The
  repair round held the top alone to 5 ps of hold, which reads 6 to 7 ps
  less flat at the tiles' pins; `make top-repair` now repairs to 12 ps.
- Top repair round (`make top-repair`, part of `make top`): two rounds,
  hold repaired to 12 ps (flat hold through the tiles' pins read 6 to 7
  ps below the top alone), a section that reroutes the nets of
  near-failing paths and slew pins that run over 40 um on M2 and M3,
  every routed net given its layer by resistance, and the rule-check
  sessions, whose check now runs in windows of 110 um (at most 9.4 GB,
  where one box over the whole top took 32 GB). A second round on a copy
  of the top of record (`build/flow/top_e`, `runs/top_route_9.rst`): 397
  hold buffers, 6,109 nets rerouted, 25 sessions to a clean check, and
  on sign-off (`--only parasitics,slack,electrical,clocks`) setup -0.8 ps
  at 1 endpoint, hold passing, the 5 slew pins gone and 11 others (worst
  478.4 ps): the nets to and from the bay repeaters that the round added
  ran about 100 um on M3 in the middle channel, and four long M7 nets
  from the spine to the north margin rose over the limit. Widening had
  worked on the nets where it was tried, so a slew pin's net that a bay
  drives or loads, or that runs 100 um on M7, is now widened (twice the
  width and spacing on M3 to M8) in place of a bay (commit e507985). A
  third round with that rule on the second's result (`build/flow/top_f`,
  1 h 22 min): 4 slew pins (worst 443.6 ps, a 199 um net down the middle
  channel on M3) and setup -25.7 ps at another beat bit (top_beat[21]).
  Each round repairs the beat bits within its margin and reroutes the
  nets of every neighbouring cell, other beat bits among them, so the
  worst of the 64 bits moves (-12.3, -0.8, -25.7 ps); the second round's
  result passes sign-off's routing check and, flat, clears hold (+4.5 ps
  at SS, +2.3 ps at FF); its whole sign-off passes 27 checks, DRC on 775
  windows, routing and LVS among them, and fails slack (-0.8 ps) and
  electrical (11 pins). The top of record stays the first round's.
- ECO revision: the scripted ECO (`make top-eco`) on the top of record
  (six threads on cores 8 to 13): 133 cells added, 25 spare gates used,
  0 moved, 0 resized, 71 removed, 280 nets rerouted in 13.6 minutes;
  36 rule-check sessions (about 2 hours) took the markers between a
  rerouted net and another from 60 to 0; request-to-grant loop setup at
  SS 308.4 ps before and 211.3 ps after on the flow's extraction, hold at
  FF 45.2 and 68.6 ps; the tile's abstract, views and GDS byte-identical
  to the base's. Whole sign-off with `--record`
  (`build/signoff/inanga_voc_eco`, `runs/top_route_9.rst`): 28 checks
  pass, frozen, equivalence with the ECO RTL, routing, DRC, LVS, IR,
  power, bench, coverage, mutants and the goals on cells added (133) and
  moved (0) among them; it fails only on the base's misses: setup -9.9 ps
  at SS at top_beat[60], and the base's 5 slew pins. Flat with the tiles:
  SS setup -9.9 ps and hold +2.2 ps, FF hold -5.6 ps; core skew 99.6 ps
  at SS and 72.9 ps at FF.

Closed: the specification, the reference model, the full RTL, the
testbenches (top bench five runs, coverage 100% of lines and 99.54% of
branches, the mutants check passing; tile bench nine runs), the port
trace comparison with the frozen RTL, the constraints by mode, scan at
both levels, the clock trees of both levels, core skew across tiles and
top, both levels routed clean and streamed to GDS, the tile's sign-off,
the top's clocks, static IR drop and power, and the project's own checks
(scan shift simulation of every chain, four-state reset simulation of
both levels, SLVT share, floorplan check, flat timing and flat skew,
trace comparison, frozen tiles of the ECO, the ECO bench's directed
run, each with a self-test that plants a fault), and the ECO script on
the top of record through its sign-off's frozen, equivalence, routing,
DRC and LVS checks.

Open, each listed in `tb/pending` with its figure and cause:

- Top setup and slew: -12.3 ps at 2 endpoints and 5 slew pins on the top
  of record (-31.5 ps and 15 pins on run 17 before its repair round);
  a second repair round gives -0.8 ps at 1 endpoint and 11 other slew
  pins, a third -25.7 ps and 4 pins (sign-off `--only`). Attempts:
  sampler raw stage and bays, the repair round on run 16, three repair
  rounds on run 17. What limits them: the 64 beat bits share one long
  route, and the rounds move its worst bit; long nets in the 10 um
  channels stay on M3. Next: the whole beat family at once on upper
  layers.
- Flat hold at the tiles' pins: -2.2 ps at SS, -4.8 ps at FF on the top
  of record; the second round's 12 ps hold repair clears it (+4.5 and
  +2.3 ps), but that round is not the top of record, and its flat core
  skew is 101.6 ps at SS: the spread between the top's earliest
  registers (513.7 ps) and the tiles' latest (615.3 ps) has under 2 ps
  to spare on the top of record.
- The ECO revision fails sign-off only on the base's setup and slew
  misses; it is run again once the base closes.
- The top of record and the tile of record are not exactly what `make
  signoff` rebuilds from a clean checkout: the top's first repair round
  ran with the settings of commit d04c182 and its sessions under
  successive versions of the rule check, where `make top-repair` now
  runs two rounds with the later settings; no `make signoff` from a
  clean checkout has been run.
- The hand-off (`make handoff`, written, not yet run on signed-off
  levels) and release 1.0.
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
| `make ci` | model unit tests, four-state simulation and its self-test, lock, design, bench, mutants and coverage, the tile bench, the trace comparison and its self-test, the tile through global placement, early sign-off at both levels, the floorplan check and its self-test, the ECO revision's bench and its self-test |
| `make cases` | regenerates `tests/cases/` |
| `make bench`, `make tile-bench` | builds the top's or the tile's testbench and runs every run |
| `make trace-compare` | port trace of every bench run on `rtl/` against the RTL frozen at 0eadb68, cycle by cycle (`-selftest` delays `pcm_tvalid` a cycle) |
| `make eco-rtl`, `make eco-bench` | the ECO revision's RTL as a patched copy of `rtl/`, and its bench with the level-priority checker (`eco-bench-selftest`: the directed run must fail on the base revision) |
| `make tile-place`, `make tile` | the tile through placement, or to GDS with the repair stage on the routed database |
| `make tile-repair`, `make top-repair` | repair rounds on sign-off's parasitics of the routed level: three on the tile, the last with the skew step (the tile of record, in `make signoff`), two on the top, each with held routing and rule-check sessions (in `make top` and `make signoff`) |
| `make top-route-sessions`, `make top-repair-finish` | the held routing and rule-check sessions alone on a work folder, and its fill, GDS and supply joins |
| `make top-views TILE_ODB=...` | the tile's LEF and one Liberty view a corner, each in a session of its own |
| `make top-place`, `make top-cts`, `make top` | the top through placement, its tree, or to GDS within M7 (`TILE_ODB` names the routed tile for its views) |
| `make top-grt-probe`, `make top-final-connect` | the congestion of the tree's database; spare supply pins joined on the routed top |
| `make tile-routed-report` | slack, mean register arrival and clock slew of the routed tile at SS and FF |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain |
| `make four-state`, `make slvt-share` | four-state reset simulation, SLVT share |
| `make flat-timing`, `make clock-skew` | flat timing and clock arrival across both netlists at SS and FF |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make signoff` | rebuilds every level from a clean build folder and runs sign-off and the own checks |
| `make handoff`, `make handoff-manifest` | the hand-off views of both revisions with their manifest (`doc/handoff.rst`) |
| `make top-eco`, `make top-eco-signoff` | the scripted ECO on the routed base top, and its sign-off (`make top-eco-route-sessions TOP_SESSION_FIRST=N` and `make top-eco-finish` resume it after its sessions ran out) |

Each own check has a `-selftest` target that plants a fault and passes
only when the check fails on it. `build/` holds every built file and is
never committed.
