# Inanga-VOC

Inanga-VOC is a sparse-GRU neural vocoder block in ASAP7 at 983.04 MHz. It
turns acoustic frames into 16-bit speech at 24 kHz, folded into eight
subtensors that are generated on a staggered wavefront, so each step yields
eight samples. A step runs a conditioning layer, a GRU and a dual softmax
(coarse byte, then fine byte) as INT8 block-sparse products on eight
identical hardened tiles (`voc_tile`, 13 SRAMs each) placed in a top
(`inanga_voc`) that holds the result bus, the sampler, the wavefront
scheduler, the AXI4-Stream feature and PCM ports and an AHB-Lite port.

![Routed top](runs/inanga_voc_run17r3w_layout.png)

The picture is the flow's routing view of the top of record, top run 17
after its three repair rounds and their rule-check sessions
(`runs/top_route_10.rst`, `runs/top_route_11.rst`): eight tiles in two rows of four, the spine
between the rows, the top's units in the north margin (AHB slave, core
registers, scheduler, sampler), the frame buffer in the west margin and
the PCM unfolder in the east one. Signals stay within M7: the M7 wires
(pink) over the tiles join the spine to the north and south margins. The
small boxes halfway up the three channels beside the north row are the
repeater bays, where the nets that cross that row get a repeater.
The routed tile of tile run 11 is `runs/voc_tile_run11_layout.png`.

## Targets and results

The table below sets the specification's targets against the measured
figures. Each figure names the run that made it (records in `runs/`,
table in `runs/runs.csv`). Timing is at SS (0.63 V, 100 C) for setup and
FF for hold, with 5% OCV and the specification's uncertainty. Sign-off
figures come from `signoff run` on tile run 11 after its repair stage
and three repair rounds (flows of commit 9d865cd), and on top run 17 after
its three repair rounds and their rule-check sessions (RTL of commit
3818020; flows of commits d04c182 to 4774f62 for the first round, e507985
for the second, 8dc93f6 for the third; `runs/top_route_8.rst` to
`runs/top_route_11.rst`), whole runs with `--record`, with parasitics
extracted by sign-off; flat figures from `make flat-timing` and `make
clock-skew` on the same two routed databases (`build/flat_rec4`). The
top's figures through a tile rest on the routed tile's Liberty views,
and paths through the SRAMs on their typical-only views (estimates). The
ECO revision's figures are on the earlier top of record (run 17 with its
first round, `runs/top_route_9.rst`); it is being redone on the top of
record, whose ECO run had not finished at this commit.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock, tile | 983.04 MHz (1017.25 ps) | setup +16.5 ps at SS; hold +15.6 ps at SS, +5.3 ps at FF | tile run 11 with three repair rounds, sign-off (`--record`) | met |
| Core clock, top | 983.04 MHz (1017.25 ps) | setup +14.7 ps at SS (frame buffer through the scheduler's source mux to top_beat[30]); hold +15.0 ps at SS, +6.5 ps at FF | top run 17 with three repair rounds, sign-off (`--record`, SIGNOFF PASS) | met |
| Core skew, tiles and top | at most 100 ps | 96.3 ps at SS, 74.1 ps at FF (flat, both routed); each tile 79.8 ps at SS, the top's own registers 66.7 ps (101.6 ps at SS after the second round, before the earliest tap was lifted) | tile run 11 with three repair rounds, top run 17 with three repair rounds, `make clock-skew` (`build/flat_rec4`) | met, 3.7 ps to spare |
| Flat timing | clean at SS and FF | SS setup +11.1 ps (the tiles' scan ports), hold +4.1 ps; FF setup +225.4 ps, hold +1.2 ps (the tiles' FIFO level pins into the top); inside the tiles FF hold +5.3 ps | tile run 11 with three repair rounds, top run 17 with three repair rounds, `make flat-timing` (`build/flat_rec4`) | met |
| Clock slew at the registers | at most 60 ps at TT (sign-off) | tile 51.8 ps worst; top: passes | tile run 11 with three repair rounds, top of record, sign-off | met |
| Signal slew | at most 320 ps (sign-off) | tile: passes; top: no pin over, worst 319.7 ps (u_core_registers/wire2295/A, a net that no round touched); 15 pins on run 17 before its rounds | tile run 11 with three repair rounds, top of record, sign-off | met |
| Port registers | within sign-off's window of the mean | tile: all within (port skew 23.6 ps); top: all within | tile run 11 with three repair rounds, top of record, sign-off | met |
| Step length, every weight word in use, the same number of words of each layer in every tile | at most 12,000 cycles | 10,102 cycles (`FIGURE step_cycles`) | testbench run `test=workload` | met in simulation |
| Coverage | 90% of lines and branches | top 100% of lines, 99.54% of branches; tile with its own bench 673 of 673 lines, 319 of 319 branches | bench, sign-off coverage | met |
| Tile size | about 23,000 cells; sign-off plans 46,000 and allows 1.5 times that | 51,254 at synthesis, 58,494 placed with the SRAMs (fill and taps aside) before the third repair round, which added 93 | tile run 11, sign-off size | size check passes; over the 23,000 estimate |
| Top size, own cells | about 16,500 cells | about 23,000 placed (fill, taps and tiles aside) | top runs 11 and 13 | over plan |
| Tile outline | 56% starting utilization | 192.240 x 189.000 um, 56.5% at the floorplan (floorplan check) | RTL freeze | met |
| Top outline | 2:1, channels at most 10 um | 877.896 x 438.920 um (2.0001:1), channels 9.984 um, spine 9.952 um | top runs 8 to 13 | met |
| Request-to-grant reserve | ECO arbiter delay + 30 ps | 128 ps held in the flow; flat, through the tile pins: setup slack 263.7 ps at SS, hold +12.2 ps at SS and +6.6 ps at FF | flat, tile run 11 with three repair rounds and the top of record | met |
| SLVT share | at most 32% | tile 19.53%, top 27.08%, 8 tiles and top 19.88% | `make slvt-share` (tile run 11 with three repair rounds, top run 17 with three repair rounds) | met |
| Routing | M1 to M6 (tile), to M7 (top) | tile: no fault; top of record: no fault, every signal within M7 | tile run 11 with three repair rounds, top run 17 with three repair rounds, sign-off (`--record`) | met |
| IR drop | 1% tile, 2% top a rail | tile: 0.55% on the worst rail at 73.83 mW on the workload (SRAMs from their Liberty views, an estimate); top: 1.64% on the worst rail (VSS, 11.5 mV), VDD 1.50%, 595.1 mW with each tile at 73.7 mW | tile run 11 with three repair rounds, top run 17 with three repair rounds, sign-off (`--record`) | met |
| DRC, LVS | kit deck | tile and top: DRC (775 of the top's 3,872 windows, the deck's choice) and LVS pass (metal and vias traced to the cells' pins; the kit has no device deck); the 16 M7.W.3 markers of the widened nets' M7 jogs are gone with M7 at its minimum width on those nets | tile run 11 with three repair rounds, top run 17 with three repair rounds, sign-off (`--record`) | met |

The tile is over its planned size because the function as specified needs
40 multipliers, 3,200 accumulator flops and about 1,200 SRAM output
registers, so the block holds about 465,000 placed cells against the
planned 200,000 (about 491,000 with fill and taps aside). `LANES` is 4:
at 2 the tile still has 49,003 cells and a workload step takes 19,789
cycles, above the 12,000-cycle goal.

## State

Figures in this section come from the runs named and their records
(`runs/tile_route_5.rst`, `runs/top_route_6.rst` to
`runs/top_route_11.rst`): tile run 11 with its repair stage and three
repair rounds (flows of commit 9d865cd), and top run 17 (RTL and flows of
commit 3818020) with its first repair round (commit d04c182) and
rule-check sessions (commits 7f42a9c to 4774f62), its second round
(commit e507985) and its third (commit 8dc93f6). RTL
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
Both levels are signed off (SIGNOFF PASS, whole runs with `--record`):
the tile of record and the top of record below. The top of record holds
the AHB slave as it was before commit c382637, so its netlist is not the
RTL of this commit, and neither revision of the top is signed off on it.
`make signoff` rebuilds both revisions with it (release run 2, below).
The levels of record are also not exactly what a `make signoff` from a
clean checkout rebuilds (below, and `tb/pending`).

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
- Top of record: top run 17 with three repair rounds and their
  rule-check sessions (`build/flow/top`, `runs/top_route_10.rst` and
  `runs/top_route_11.rst`). Each round reroutes only the nets that it
  touches, every other net held as a special wire, and sessions of the
  router's own rule check follow. The third round, on the second's
  result and its sign-off, changes little on purpose: no setup repair,
  hold repaired only below 6 ps; the nets of the beat paths within the
  setup margin that ran over 40 um on M2 and M3, the 11 widened slew nets
  and every rerouted net that ran 50 um on M5 to M7 take the clock nets'
  layer range (M5 and up) in global routing; and the tap of the block's
  earliest registers (the sampler's 320, tap north_1) gets one delay
  buffer, where the hold of the paths from outside the tap allows it.
  The widened nets keep twice the spacing on M7 and M8 and M7 at its
  minimum width: at twice the width their short M7 jogs broke M7.W.3
  (16 markers in the round's first form), and three attempts that widened
  M3 to M6 or M7 at three times left the router with RECTONLY markers at
  those nets' via stacks. 1 cell added, 125 nets rerouted, clean at the
  eighth rule-check session, about 1 h. Whole sign-off with `--record`
  (`build/signoff/inanga_voc`, 1 h 36 min beside the ECO run): SIGNOFF
  PASS, 29 checks passing, among them slack (setup +14.7 ps at SS, hold
  +15.0 ps at SS and +6.5 ps at FF), electrical (no slew pin over 320 ps,
  worst 319.7 ps), clocks (clock slew 24.4 ps, port skew 29.5 ps), DRC
  (775 windows), routing, LVS, IR drop (VDD 1.50%, VSS 1.64%), power
  (595.1 mW), equivalence, bench, gatesim, mutants, rtl, levels and the
  die-area goals.
- Flat, both levels routed, the tile after its third round and the top
  of record (`build/flat_rec4`): core skew 96.3 ps at SS and 74.1 ps at
  FF (`make clock-skew`); flat timing SS setup +11.1 ps and hold +4.1 ps,
  FF setup +225.4 ps and hold +1.2 ps (`make flat-timing`), clean at
  both corners; inside the tiles FF hold +5.3 ps.
- ECO revision: the scripted ECO (`make top-eco`) on the earlier top of
  record (run 17 with its first round; six threads on cores 8 to 13):
  133 cells added, 25 spare gates used, 0 moved, 0 resized, 71 removed,
  280 nets rerouted; 36 rule-check sessions; request-to-grant loop setup
  at SS 308.4 ps before and 211.3 ps after on the flow's extraction; the
  tile's abstract, views and GDS byte-identical to the base's. Its whole
  sign-off with `--record` (`build/signoff/inanga_voc_eco`,
  `runs/top_route_9.rst`) passed 28 checks, frozen, equivalence with the
  ECO RTL, routing, DRC, LVS and the goals on cells added (133) and moved
  (0) among them, and failed only on that base's setup and slew misses,
  which the top of record has closed. On the top of record, `make
  top-eco` (six threads, cores 0 to 5) added 94 cells, used 25 spare
  gates and removed 71 cells of the base arbiter, and routed its 315 nets
  with no violation in its first pass (request to grant on placement
  estimates 327.6 ps before, 247.9 ps after); its rule-check sessions
  were still running at this commit (88, 55 and 36 markers in sessions
  1, 4 and 9), so the ECO revision's sign-off has not run on this base
  (`runs/top_route_11.rst`, section 5).
- `make signoff` runs in stages that a later session resumes
  (`scripts/signoff_all.sh`), since the whole rebuild takes longer than
  one working session. Release run 1, a clean clone of commit a857a8e,
  did not finish its tile stage. Release run 2, a clean clone of commit
  15c60b7 on eight pinned cores, rebuilt the tile (139 min) and its
  three repair rounds (181 min): sign-off's figures after each round and
  on the final tile (`--only parasitics,slack,clocks`) equal the tile of
  record's (setup +16.5 ps at SS, hold +5.3 ps at FF, port skew 23.6
  ps). The tile's whole sign-off (the tile-signoff stage, `--record`, on commit
  836fe5f, 121 min) gave SIGNOFF PASS, 27 checks passing, with every
  recorded figure equal to the tile of record's (IR drop 0.55%, 73.83
  mW). The run's top stages run with the AHB slave's mend (keys of commit
  df49bea): the route stage routed the top with no marker (98 min from
  the tree on; setup -26.6 ps at SS on the tree's estimates, no
  overflow), and sign-off's extraction of it gave setup -30.8 ps at SS
  at 3 endpoints, hold +4.5 ps and 7 slew pins over 320 ps, which the
  repair rounds take up. The first round rerouted 4,801 nets; its
  rule-check sessions named 301 markers between a rerouted net and
  another at the first check and were clean at the 69th, over three
  working sessions (a round or the ECO stopped in its sessions goes on
  from the next one, commit b8f557f). Its sessions 34 to 38 repeated one
  violation between two nets of the AHB slave; since commit e396eb0 a
  session after two held routings with the same violations also routes
  the held nets within 2 um of them, and the round's kept inputs and the
  tile-signoff stamp were given the new keys by hand
  (`runs/release_2.rst`, section 5). Sign-off's extraction after the
  first round: setup -8.4 ps at SS at 14 endpoints, hold +4.2 ps, 15
  slew pins (worst 720.3 ps), for the second round, which was running at
  this commit. The scripted ECO, tried on a preview of the mended top
  (through routing on the tile before its rounds), ended its rule-check
  sessions clean at the 13th but took one scan input's hold to -3.1 ps
  at SS: its grant wire `tile_grant[3]` ran 75 um beside the clock root
  net (8.4 fF), because the ECO holds the nets that it does not route as
  special wires, from which the router keeps only the minimum spacing,
  not the root net's rule of twice the spacing. Since commit 18093ff the
  ECO grows those held shapes by the rule's extra spacing
  (`flow/top/eco_route_layers.tcl`); a second trial on the preview with
  it was in its sessions at this commit; after its 26th session the root
  net carried no grant wire's coupling and that scan input's hold was
  +2.4 ps at SS, but its check at session 37 still named 64 markers
  between an ECO net and another, more than the first trial's, so
  whether its sessions end is open (`runs/release_2.rst`, section 6.1). The script behind `make block-views` wrote the top's abstract and
  three Liberty views on the preview's routed top with sign-off's
  parasitics, one corner a session, with no error (section 7).

Closed: the specification, the reference model, the full RTL, the
testbenches (top bench six runs, coverage 100% of lines and 99.54% of
branches, the mutants check passing; tile bench nine runs), the port
trace comparison with the frozen RTL, the constraints by mode, scan at
both levels, the clock trees of both levels, core skew across tiles and
top, flat timing at SS and FF, both levels routed clean and streamed to
GDS, the sign-off of both levels (SIGNOFF PASS, DRC and LVS included),
static IR drop and power, and the project's own
checks (scan shift simulation of every chain, four-state reset
simulation of both levels, SLVT share, floorplan check, flat timing and
flat skew, trace comparison, frozen tiles of the ECO, the ECO bench's
directed run, each with a self-test that plants a fault).

Open, each listed in `tb/pending` with its figure and cause:

- Both revisions of the top with the AHB slave's mend: routed, signed
  off with `--record`, and their abstract and Liberty views written (`make
  block-views`, tried so far only on the preview's routed top, which is
  not a level of record).
- The repair rounds' held routing keeps only the minimum spacing from
  held nets whose rule asks for more (the clock trunks); the ECO keeps
  the rule's spacing, the rounds do not (`held_rule_spacing`).
- The ECO revision on the top of record: its rule-check sessions did not
  finish, and its sign-off has not run on this base.
- The top of record and the tile of record are not exactly what `make
  signoff` rebuilds from a clean checkout: the top's rounds ran one after
  another on copies, each from the last one's sign-off, the first under
  the settings of commit d04c182 and its sessions under successive
  versions of the rule check. `make signoff` rebuilds the tile of record
  (release run 2), but no release run has finished.
- The testbench holds the staging register to its contents across
  `hresetn` (`cutwrite` and the reset sweep), which the interface leaves
  undefined after either reset.
- The hand-off (`make handoff`, run only as a preview on the earlier
  levels) and release 1.0.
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
