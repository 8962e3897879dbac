.. ===========================================================================
.. top_route_9.rst  The ECO on the top of record, windowed rule check, second repair round
.. ===========================================================================

==============================================================================
The ECO on the top of record, the rule check in windows, a second repair round
==============================================================================

This record continues ``top_route_8.rst``. It covers the ECO's rule-check
sessions on the top of record taken to the end, with its fill, GDS,
frozen-tile check, flat timing and sign-off; the router's rule check run
in windows; and a second repair round on the top of record. Flows of
commits b72db2b and later. The base top runs on eight threads on cores 0
to 7, the ECO on six threads on cores 8 to 13.

1. The ECO's rule-check sessions, to the end
=============================================

``make top-eco`` on the top of record had stopped after its sixteenth
session (``top_route_8.rst``, section 5): the last two routings in a row
had kept three router violations among the ECO's own nets in the
arbiter's room, and the sixteenth routed those five nets clean, so the
stage had run out of sessions, not stuck. The sessions went on from the
seventeenth (``make top-eco-route-sessions TOP_SESSION_FIRST=17
TOP_ROUTE_SESSIONS=40``, the logs of the first sixteen kept), and
``make top-eco-finish`` did the rest of ``make top-eco``.

Markers between a net that the ECO routed and another, by rule check
(``build/flow/top_eco/logs/asap7/inanga_voc/eco/5_2_eco_route_N.log``):

=======  =================================  =======================
Session  Markers (all / routed net and      Routing between checks
         another)
=======  =================================  =======================
1        80 / 60                            11.3 min
3        58 / 38                            12.0, 3.5 min
6        30 / 23                            8.9, 2.9 min
9        31 / 17                            15.6 min
11       26 / 8                             6.4 min
13       23 / 7                             4.1, 3.5, 1.0 min (3, 3, 0
                                            violations)
17       27 / 10                            3.5 min
19       19 / 6                             2.6 min
21       21 / 8                             4.8 min
23       17 / 4                             5.1, 1.6 min
26       15 / 2                             3.1 min
28       15 / 2                             3.1 min
30       15 / 2                             2.3 min
32       14 / 1                             2.1 min
34       14 / 1                             1.8 min
36       13 / 0, then 23 / 0 on every net   (FLW-0989)
         that the ECO routed
=======  =================================  =======================

Sessions 1 to 16 took 77 minutes, 17 to 36 took 40. The markers left name
one net each (six end-of-line keep-outs and one spacing against the
net's own shapes or a cell's pin), as on the base. The late markers were
corner spacings on M2 and M3 in the arbiter's room (around 436, 196 um),
where the 133 added cells sit among the spare gates.

The finish (fill, final report, GDS with the tiles merged, supply joins)
took 12 minutes. The loop's figures on the flow's extraction
(``flow/top/eco_loop.tcl``), at the grant pins of the eight tiles:

========  ===================  ==================  =========================
Database  Setup at SS, worst   Hold at FF, worst   Whole design on the flow's
                                                   extraction (setup / hold)
========  ===================  ==================  =========================
base      308.4 ps (tile 0)    45.2 ps             -12.3 / -0.1 ps
ECO       211.3 ps (tile 0)    68.6 ps             -9.9 / -2.0 ps
========  ===================  ==================  =========================

``scripts/eco_frozen_tiles.sh``: the tile's abstract, its three Liberty
views and its GDS byte-identical to the base's (SHA-256), and the eight
tile instances with the same master, status, place and orientation:
ECO FROZEN TILES PASS.

Sign-off of the ECO revision, one whole run with ``--record``
(``signoff/inanga_voc_eco.toml``, ``build/signoff/inanga_voc_eco``, 1 h 24
min on seven threads, beside the base top's second repair round):
SIGNOFF FAIL, 28 checks passing, among them frozen (ports, pins, pin
order, outline and clock tree against the base's routed database),
equivalence of the routed ECO netlist with the synthesized ECO RTL,
routing (no marker), DRC (5,058 s), LVS, IR drop, power, bench,
coverage, gate-level simulation, mutants, rtl, levels and the goals on
cells added (133) and moved (0). It fails on what the base revision
carries:

* slack: setup -9.9 ps at SS, 1 of 8,695 endpoints, the base's beat path
  into u_bus_centre/top_beat[60] (-12.3 ps on the base);
* electrical: the base's 5 slew pins at SS, worst
  u_core_registers/wire2849/A 406.6 ps.

Hold passes (worst +2.8 ps).

The routed ECO top is pictured in ``runs/inanga_voc_eco_layout.png``, the
flow's routing view from its final report (``final_routing.webp.png`` of
``build/flow/top_eco``), copied unchanged.

Flat, the tile of record with the ECO top (``make flat-timing
clock-skew``, ``build/flat_eco``, the flow's extraction): SS setup -9.9
ps (top_beat[60]) and hold +2.2 ps; FF setup +227.0 ps and hold -5.6 ps
(the tiles' beat pins into u_bus_centre/centre[84], -4.8 ps on the base);
request to grant at SS: setup 119.6 ps, hold 20.3 ps. Core skew 99.6 ps
at SS and 72.9 ps at FF (limit 100; base 98.1 and 72.6).

2. The rule check in windows
============================

The router's rule check (``drt::check_drc``) over the whole top took 32
GB. The second repair round's first check (section 3) ran over the whole
die in 6.3 minutes beside the ECO's sessions; its next one, started
beside the ECO's sign-off, was ended by the out-of-memory killer at 21.7
GB in a first version that checked in windows of 220 um. The check now
runs in windows of 110 um (``REPAIR_CHECK_WINDOW_UM``), on a grid over the
box of the nets routed since the last check, only where one of those
nets' boxes (2 um wider) reaches, each window 2 um wider than its cell of
the grid; a marker found by two windows is counted once.

=====================================  ==========  ===========  ==========
Check                                  Windows     Time         Peak memory
=====================================  ==========  ===========  ==========
whole top, one box (run 17's round)    1           7.0 min      32 GB
298 nets over the die, 220 um          8           ended        21.7 GB
                                                   (killer)
same nets, 110 um                      15          3.8 min      9.4 GB
ECO's whole list, one box              1           0.6 min      --
same, 40 um windows (trial)            11          2.4 min      3.5 GB
=====================================  ==========  ===========  ==========

On the ECO's whole list the 40 um windows gave the same 23 markers, line
for line, as the one box (``build/flow/top_eco`` after session 36).

3. A second repair round on the top of record
==============================================

``make top-repair`` with ``TOP_REPAIR_FIRST=2`` on a copy of the top of
record (``build/flow/top_e``), reading the whole sign-off run of the top
of record (``TOP_REPAIR_RC_FROM=build/signoff/inanga_voc``) in place of
an extraction of its own; the held routing's sessions were resumed from
the fourth after the out-of-memory end of section 2 (``make
top-route-sessions TOP_SESSION_FIRST=4``), then ``make top-repair-finish``.
Settings of ``make top-repair`` at commit b72db2b: hold repaired to 12
ps, setup margin 8 ps, section 5b on.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
slew pins of sign-off (5)                  3 bay repeaters (repair_bay_13 to 15 at
                                           438.9, 304.4 um, the middle channel of
                                           the north row), 1 driver sized up
                                           (wire3002 BUFx6f to BUFx12f), 1 net at
                                           twice the width on M7 and M8 (net3241)
section 5b                                 37 nets on near-failing paths and at
                                           slew pins, 11 rerouted for their M2/M3
                                           runs (40 to 154 um)
hold repair                                397 buffers (374 endpoints under 12 ps)
slack before and after, flow's estimates   setup -12.31 -> +8.10 ps, hold
                                           4.62 -> 12.02 ps
held routing                               6,109 nets (400 cells added, 5,312 nets
                                           of neighbouring cells), 35.2 min, 6
                                           violations
rule-check sessions                        25: markers between a routed net and
                                           another 292, 97, 59, 31, 22, 12, 5, 4,
                                           ..., 0 (clean on the whole list at the
                                           25th); 101 min with the restart
finish                                     9 min
=========================================  ==========================================

Sign-off, ``--only parasitics,slack,electrical,clocks``
(``build/signoff/top_e_judge``, 2.1 min): setup -0.8 ps at SS, 1 of
8,695 endpoints (the frame buffer's advance into
u_bus_centre/top_beat[52]), hold passing, clocks passing; 11 slew pins
at SS, worst wire3012/A 478.4 ps. The five pins of the top of record are
gone; the new ones are

* the bays' own nets: the driver to repair_bay_13, 14 and 15 and
  repair_bay_2 and 8 to their sinks ran 103 to 116 um on M3 and 31 to 62
  um on M2 in the middle channel (332 to 362 ps);
* u_core_registers/wire2047, 2222, 2258 and 2484: 199 to 218 um of M7
  from the spine to the north margin behind a BUFx12f or BUFx16f (367 to
  405 ps), which were near the limit before;
* wire3012: 199 um of M3 from the spine down the middle channel to the
  south margin behind a BUFx16f (478 ps); wire2998: 198 um of M7 across
  the south row behind a BUFx6f (378 ps).

Sign-off's routing check on the second round's result (``--only
routing``, ``build/signoff/top_e_routing``): passes, no marker, so the
held routing with the windowed rule-check sessions left nothing that
sign-off's check sees. Its whole sign-off afterwards (a copy of the
configuration that names ``build/flow/top_e``, without ``--record``;
``build/signoff/top_e_whole``, 52 min on twelve threads): 27 checks pass,
DRC on 775 windows, routing, LVS, IR, power, gatesim, equivalence,
levels and the die-area goal among them; hold +6.5 ps at worst; it fails
slack (-0.8 ps) and electrical (11 pins) as above, and record, since the
copy's name has no row in ``runs/signoff.csv``.

Flat, the tile of record with the second round's top (``make flat-timing``,
``build/flat_e``): SS setup -0.8 ps (top_beat[52]) and hold +4.5 ps; FF
setup +225.8 ps and hold +2.3 ps. The 12 ps of hold repaired at the top
alone clears the flat hold misses of the top of record (-2.2 ps at SS,
-4.8 ps at FF). Core skew (``make clock-skew``): 101.6 ps at SS, over the
100 ps limit, and 73.2 ps at FF: the tiles' latest registers arrive 1.5
ps later than on the top of record (615.3 ps at u_tile6; the round does
not touch the clock tree, but it reroutes signal nets beside the trunk
wires) against the top's earliest at 513.7 ps. The flat spread has under
2 ps of margin on the top of record (98.1 ps), so any round can cross it.

Widening such nets had worked where it was tried: net3241, routed at
twice the width on M7 and M8, and the sized-up wire3002 are off the list.
The round's rule for slew pins was changed for the next round (commit
e507985): a net that a bay repeater drives or loads, or that already runs
100 um on M7, is widened in place of a bay, and the wide rule covers M3
to M8.

4. A third repair round, with the changed slew rule
====================================================

``make top-repair`` with ``TOP_REPAIR_FIRST=3`` on a copy of the second
round's result (``build/flow/top_f``), reading its sign-off run
(``TOP_REPAIR_RC_FROM=build/signoff/top_e_judge``); flows of commit
e507985.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
slew pins of sign-off (11)                 11 nets widened (twice the width and
                                           spacing on M3 to M8): the nets of the
                                           five bays, four M7 nets of 199 to 218
                                           um, wire2998's (198 um of M7) and
                                           wire3012's (199 um of M3); 2 drivers
                                           sized up to BUFx12f; no new bay
section 5b                                 69 nets, 24 rerouted for their M2/M3
                                           runs
hold repair                                55 buffers
slack before and after, flow's estimates   setup -0.82 -> +10.31 ps, hold
                                           6.49 -> 12.00 ps
held routing                               1,330 nets (55 cells added, 1,183
                                           neighbours' nets), 19.3 min, 2
                                           violations
rule-check sessions                        18: markers between a routed net and
                                           another 121, 48, 33, 14, 7, 4, 0 (clean
                                           on the whole list at the 18th); 53 min
finish                                     8 min; the round 1 h 22 min in all
=========================================  ==========================================

Sign-off, ``--only parasitics,slack,electrical,clocks``
(``build/signoff/top_f_judge``): 4 slew pins at SS (11 before), worst
wire3012/A 443.6 ps (478.4 before: twice the width on M3 took off 35 ps,
and the net still runs 199 um on M3 down the middle channel), wire3007/A
400.6 ps, repair_bay_6/A 338.2 ps and repair_bay_7/A 326.5 ps (bays of
the first round, whose nets were not on the list); setup -25.7 ps at SS,
2 endpoints, 32.4 ps in all, now at u_bus_centre/top_beat[21] (-0.8 ps at
top_beat[52] before); hold and clocks pass.

The three rounds on run 17 give, for the beat paths from the frame
buffer's advance through the scheduler's source mux into the 64 top_beat
registers:

=========  ==============================  ===============  ==============
Round      Worst setup at SS (sign-off)    Endpoint         Slew pins
=========  ==============================  ===============  ==============
first      -12.3 ps (whole run)            top_beat[60]     5, worst 406.6
second     -0.8 ps (``--only``)            top_beat[52]     11, worst 478.4
third      -25.7 ps (``--only``)           top_beat[21]     4, worst 443.6
=========  ==============================  ===============  ==============

Each round repairs the paths within its 8 ps margin and reroutes their
nets, but it also reroutes the nets of every cell next to a changed
cell (1,183 to 5,312 nets), among them other bits of the same beat
family, which all run the same way from the west margin to the north
margin and back to the spine; the worst bit moves from round to round
and the family's spread is about 25 ps. What limits it is the family's
route, not one net: the next attempt should take the whole family at
once (every beat bit within 30 ps, its long M2/M3 nets rerouted on upper
layers together), and keep the round's neighbours' nets held where their
cells did not move. The one 199 um net down the middle channel on M3
(wire3012) needs an upper layer, which widening on M3 did not give.

The top of record stays top run 17 with its first round (whole sign-off
with ``--record``); the second and third rounds' results are kept in
``build/flow/top_e`` and ``build/flow/top_f``.
