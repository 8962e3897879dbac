.. ===========================================================================
.. tile_route_3.rst  Tile runs 11 and 12: leaf buffers, clock leaf layers
.. ===========================================================================

==========================================================
Tile runs 11 and 12: clock leaf buffers and leaf layers
==========================================================

The build folder was empty at the start of this work, so tile run 11
rebuilt the tile from synthesis with the flow of commit 2277366: run 10's
flow (0.48 um between stacked SRAMs, the repair stage on the routed
database left out) and one change from the sign-off of run 9, a leaf
buffer at the centroid of each port-register clock group
(``flow/tile/clock_tools.tcl``), since 94 clock pins were over 60 ps at
TT behind branch buffers that drove their group across a long wire. It ran
on eight threads pinned to cores 0 to 7, beside top run 11.

1. Tile run 11
==============

Stage times (s): synthesis 122, floorplan 53, placement 623, tree 627,
global route 1,056, detailed route 4,589 (23.7 GB), fill, final report
and GDS 277; 7,369 s in all.

- Synthesis: 51,267 cells, 19,403 um2.
- Tree (``4_clock_branches_repaired.txt``): mean register arrival
  347.0 ps at SS and 206.3 ps at FF with placement parasitics; the ten
  port-register groups within -13.7 to +1.0 ps of the mean at SS and
  -6.2 to +3.5 ps at FF; 6,092 hold buffers; setup +6.57 ps, hold
  +5.70 ps after the step.
- Global route: no overflow, 24.2% of M2 to M6, 564,463 um; its repair
  inserted 85 buffers for slew and 7 hold buffers and left hold at
  -19.0 ps with the 12 ps margin (a scan input).
- Detailed route, violations after each pass::

     17458  2347  1769  69  7  3  3  0

- Final: 58,494 cells with the 13 SRAMs (fill and taps aside), 911 clock
  buffers and 470 clock inverters, 10,246 repair buffers.

The flow's extraction, sign-off SDC in func, one corner a session
(``make tile-routed-report``, ``flow/tile/report_routed.tcl``):

======  =========  =========  ============================  ======================
Corner  Setup WNS  Hold WNS   Register arrival mean/spread  Clock pins over 60 ps
======  =========  =========  ============================  ======================
SS      -31.7 ps   -28.8 ps   298.0 ps / 119.8 ps           130, worst 181.4 ps
FF      +35.3 ps   -7.6 ps    182.1 ps / 99.5 ps            109, worst 181.6 ps
======  =========  =========  ============================  ======================

2. Tile run 11: sign-off
========================

``signoff run signoff/voc_tile.toml`` in two parts, each with its own
folder: every check but power and IR drop (``-j 5``), and power with IR
drop (``-j 2``). The first part ended SIGNOFF FAIL with 21 checks passed
(routing failed only on its stale row); the second passed power and IR
drop after 7,954 s (failing only on their stale open rows, removed):
73.7 mW at TT on the workload (SRAMs 61.0 mW of it, from their Liberty
views: an estimate), static drop 0.55% (3.9 mV) against 1%. Checks of
the first part:

===========  ==============================================================
Result       Checks
===========  ==============================================================
pass         lock, placement, size, structure, design, grid, crossings,
             lvs, parasitics, corners, equiv, exceptions, constrained,
             sdc, macros, coverage, bench, gatesim, drc, rtl, mutants
             (9 survivors noted, as in run 9)
pass, but    routing: no fault; it fails only on its pending row, written
stale row    for run 9's seven faults, which is removed
open         electrical, slack, clocks
n/a          frozen, rebuilt, antenna
===========  ==============================================================

- slack: setup -13.0 ps at SS, ``u_out/request`` to ``rb_req``, 7 of 98
  output endpoints, 19.9 ps in all (run 9: -19.0 ps, 19 endpoints); hold
  -16.5 ps at SS, -7.4 ps at TT and -3.4 ps at FF from ``scan_in[7]`` to
  the scan input of ``u_store/g_vector[0].held[24]`` (1 to 3 endpoints).
- electrical: 30 pins over the 320 ps slew limit at SS (run 9: 80), 2 at
  TT, 3 at FF, worst 345.8 ps at ``u_post/_1204_/A1``.
- clocks: 109 register clock pins over 60 ps at TT, worst 179.5 ps at
  ``u_store/g_weight[5].held[0]``; one port register 56.2 ps from the
  mean at SS (limit 50.9 ps).

3. Why the clock slew rose
==========================

The port-register groups left the list of slow clock pins; the slow ones
are now all on leaves of gated trees that the tree builder made
(``u_store/g_weight[5].gclk``, ``u_mac/vector_gclk``,
``u_banks/g_bank[3]...``, ``u_seq/word_gclk``). The path report of the
worst pin shows a BUFx12f leaf driver with an output slew of 18.0 ps,
then 50.4 ps of wire delay and 167.9 ps of slew at the register, for 13
registers within 42 x 3 um. Its routed wire is 67.1 um of M3, 28.8 um of
M2, 6.3 um of M4, 12.2 um of M5 and 41.0 um of M6; its global-route guides
in ``5_1_grt.odb`` held 80 um of M2 and 77 um of M3, although the clock
layers are M4 to M6.

A global route of the same net on ``4_cts.odb``, and a fresh global route
of the whole repaired ``5_1_grt.odb``, both gave guides on M4 to M6 with
10 to 17 um a layer below M4, the pin access alone. The clock nets left
their layers in the step's incremental reroutes after repair and
legalization. ``flow/tile/global_route_post.tcl`` (``POST_GLOBAL_ROUTE_TCL``)
therefore routes the repaired database afresh before its guides are
written.

4. Tile run 12
==============

Tile run 11's flow from its tree (``4_cts.odb`` copied to a work folder
of its own) with ``flow/tile/global_route_post.tcl`` as
``POST_GLOBAL_ROUTE_TCL`` (commit 14c7334). After the fresh route the
flow's estimate was setup -179.6 ps: a BUFx10 with 44 loads in ``u_post``
(``place5523``) drove a wire that the fresh route took on a long detour
(413 ps into ``_0985_``), while the step's own route had left +3.1 ps.
Detailed routing (violations after each pass)::

   17112  2429  1684  37  1  0

took 4,766 s beside other runs. The flow's extraction
(``make tile-routed-report`` on its database):

======  =========  =========  ============================  ======================
Corner  Setup WNS  Hold WNS   Register arrival mean/spread  Clock pins over 60 ps
======  =========  =========  ============================  ======================
SS      -175.8 ps  -13.7 ps   289.2 ps / 109.3 ps           65, worst 250.1 ps
FF      +55.5 ps   -27.3 ps   175.6 ps / 96.5 ps            60, worst 240.1 ps
======  =========  =========  ============================  ======================

The slow clock pins halved (130 to 65 at SS) but the worst grew, on the
same gated leaves (``u_mac/vector_gclk``, ``u_store/g_weight[5].gclk``):
detailed routing still put those leaves low, so the incremental reroutes
were not the whole cause. Setup fell from -31.7 to -175.8 ps on the
``u_post`` paths above. Run 12 is worse than run 11, so the stage is
taken out of the flow again and the file removed; run 11 stays the tile
of record. The next attempt at the leaves is to keep them off M2 and M3
in detailed routing itself (a non-default rule or a layer range on the
clock nets), or to cluster the gated registers into shorter leaves.

5. The repair stage, every net rerouted
=======================================

``flow/tile/route_eco.tcl`` on tile run 11's routed database (a copy in a
work folder of its own) with ``TILE_ECO_REROUTE_ALL=1``: every signal and
clock net loses its wires and keeps its guides. Before: setup -31.7 ps,
hold -28.8 ps (flow extraction). The repair sized 10 clock drivers up to
BUFx24, repaired 104 slew nets (71 buffers, 25 cells resized), inserted
298 hold buffers, found no hold endpoint left for a delay buffer, and left
38 setup endpoints; 369 cells in all, 59,303 wires removed. Its detailed
routing ended the first pass at 17,115 violations, as the flow's own
first pass does (17,458), where rerouting only the touched nets had
reported 1,220,917 at 60% of the first pass on tile run 10. Violations
after each pass::

   17115  2133  1523  28  7  7  0

After the ECO, with the flow's extraction of the rerouted database:
setup -2.31 ps (from -31.7 ps), hold -10.15 ps (from -28.8 ps), setup
TNS -2.31 ps. The stage ran to ``5_2_route.odb`` only; fill, the final
report, the GDS and sign-off on it are the next steps, so ``make tile``
still leaves the stage out (``TILE_ROUTE_ECO=1`` with
``TILE_ECO_REROUTE_ALL=1`` runs it).

6. The repaired tile: fill, GDS and a first sign-off
====================================================

``make tile`` took the repaired database through fill, the final report
and the GDS (3 minutes). The flow's extraction of ``6_final.odb`` (``make
tile-routed-report``, one corner a session) reads differently from the
stage's own report, which had both corners loaded::

   corner slow: setup -41.2 ps at grant (rb_gnt), hold +4.7 ps
                registers 7,509, mean 297.9 ps, spread 86.8 ps
                clock pins over 60 ps: 37, worst 71.4 ps
   corner fast: setup +41.7 ps, hold -10.1 ps
                mean 181.8 ps, spread 71.5 ps, 14 pins over 60 ps

Sign-off (``build/signoff/tile_r11e``) was stopped after 22 of its checks,
once the layout fault below was known; mutants, gatesim, DRC, routing and
the rest did not run. The checks that ran, against run 11 before the
repair:

===========  ==============================  ==============================
Check        Tile run 11                     Run 11 with the repair stage
===========  ==============================  ==============================
slack        setup -13.0 ps (7 endpoints),   setup -3.4 ps (1 endpoint, rb_gnt
             hold -16.5 ps SS, -3.4 ps FF    to grant), hold -3.6 ps TT,
                                             -10.2 ps FF (1 to 3 endpoints)
electrical   30 slew pins over at SS         passes
clocks       109 pins over 60 ps at TT       18 pins over 60 ps at TT (worst
             (worst 179.5 ps); port skew     69.1 ps); port skew 53.3 ps at
             56.2 ps                         u_store/g_vector[3].held[19]
lvs          passes                          fails: 4 M2 shapes of the
                                             database are not in the GDS
===========  ==============================  ==============================

The LVS fault comes from the stage itself. It extracted the parasitics of
the rerouted database for its last report and then wrote the database;
extraction orders every net's wire and drops the router's patches, so
the written database held ordered wires (its DEF 42 MB against 74 MB,
206 ``RECT`` patches against 96,671) and the stream lost four M2 shapes.
The stage now writes ``5_2_route.odb`` before that extraction, takes 20
ps of hold margin and 10 ps of setup margin (the flow's are 12 and 0),
and ``make tile`` runs it by default with every net rerouted. The
repair is run again from run 11's routed database with these changes.

The stage's first extraction, before the repair, orders the wires of the
loaded database in the same way. With every net rerouted that does not
matter, but it may be why rerouting only the touched nets reported 1.2
million violations on tile run 10; that mode was not tried again.

7. The repair stage again, and sign-off
=======================================

From run 11's routed database with the stage of section 6 (``make tile``,
65 minutes on 8 threads): 17,726 violations after the first pass, then
2273, 1348, 39, 3, 3 and 0. The written database keeps the router's
patches (its DEF 77 MB, 100,831 ``RECT`` patches). Sign-off
(``build/signoff/tile_r11e2``, one whole run with ``--record``):

===========  ===================================================
Check        Result
===========  ===================================================
lvs          passes (4 shapes missing after the first pass)
electrical   passes (30 slew pins before the stage)
routing      passes
drc          passes on 76 of 380 windows
slack        setup -4.1 ps at SS, rb_gnt to grant (1 endpoint);
             hold -4.1 ps TT, -10.6 ps FF, u_mac/vector[55] to
             the scan input of u_store/g_vector[1].held[31]
clocks       14 of 7,509 clock pins over 60 ps at TT, worst 67.9
             ps; u_store/g_vector[3].held[19] 53.7 ps off the mean
===========  ===================================================

The margins of 10 and 20 ps did not close the last endpoints: the
stage's own report after rerouting read setup -1.69 ps and hold -10.58
ps, as the reroute moves the wires that it repaired on.

The floorplan check's test of routed wires above M6 (``make
check-floorplan`` on a routed database) called a wire method that this
OpenROAD lacks; it had only ever run on placed databases, which have no
wires. It now decodes each wire. On the repaired tile's ``6_final.odb``
it passes, and on a copy with one planted M7 wire it reports "1 signal
wire shapes above M6" and fails (a one-off run; the self-test works on
placed databases and does not plant it).
