.. ===========================================================================
.. top_route_8.rst  Top run 17: rule check of the held routing, repair rounds
.. ===========================================================================

====================================================================
Top run 17: rule check of the held routing, and its repair rounds
====================================================================

The repair round of top run 17 (``top_route_7.rst``) routes only the nets
that it touches, every other net held as a special wire, and sign-off's
routing check then failed with 62 rule markers that the router had not
reported (59 on the ECO, which routes the same way). This record covers
the rule check added after the held routing, the changes to the repair
round, and the runs on run 17's routed database. Flows of commits
7f42a9c to the last of this record; eight threads on cores 0 to 7 unless
stated.

1. The router's rule check after a held routing
================================================

The router keeps a routed net's spacing from held metal, but not the
end-of-line keep-out and corner-spacing rules. Its own rule check
(``drt::check_drc``), run in a fresh session with every net regular again,
finds them: on the repaired top of ``top_route_7.rst`` (``build/flow/top_b``)
it found 241 markers over the whole top in 7.0 minutes and 32 GB, 68 of
them between a rerouted net and another (sign-off's routing check: 62).
The other markers are on run 17's own wiring as well (71 in the north
margin alone, most naming a single net), and sign-off's routing check
passed run 17.

``flow/route_unrouted.tcl`` now runs one step a session after each held
routing: where nets are left without wires it routes them with every other
net held; where every net is routed it runs the rule check around the nets
routed since the last check (``REPAIR_ROUTED_LIST.last``). ``make
top-repair`` and ``make top-eco`` run such sessions until the check is
clean (FLW-0989), at most 16, and fail otherwise.

What a session does with a marker between a routed net and another was
settled over these attempts on run 17's first round (``build/flow/top_d``):

=====================================  ===========================================
Attempt                                Markers between a routed net and another
=====================================  ===========================================
both nets rerouted                     64, 45, 20 (sessions of 270, 69 and 37 nets)
same, at twice the spacing on M2-M7    stopped: the router kept 178 violations on
                                       21 nets after five passes (0 without)
both nets rerouted, bus-bit names      20, 12, 5, 2, then 2, 3, 3, 4: new corner
read right                             markers on M3 among the rx_data wires of
                                       the middle channel beside the spine
every net within 1 um rerouted too     307 nets rerouted around 7 markers gave 71
                                       new ones (1,435 nets named); stopped
routed net alone rerouted, the spot    see section 3
kept out (obstruction 40 nm wider)
=====================================  ===========================================

A first version took the escapes off the nets' names (``drawn\[41\]``), so
that the bus-bit partner of each marker was never found and the same
markers came back. A marker that names one net only (end-of-line and
spacing against the net's own shapes or a cell's pins) is reported and left:
rerouting such a net gave the same marker again, and run 17 carries such
markers with its routing check passing.

2. Repair round changes
=======================

- Layers by resistance for every net that the held routing routes
  (``REPAIR_CRITICAL_PERCENT=100``; the flow's tenth, taken from the few
  nets being routed, put the bay repeaters' nets on M3 along the spine).
- Section 5b (``REPAIR_LOW_LAYER_UM=40``): the nets of paths within the
  setup margin and of sign-off slew pins that run over 40 um on M2 and M3
  are rerouted. On run 17: 117 such nets, 31 over 40 um, among them the
  beat path's nets after u_scheduler/wire841 (102.5 um), u_scheduler/_1693_
  (99.1 um), wire512 (109.2 um) and bay_repeater_north_25 (100.6 um).
- Hold repaired to 12 ps (was 5): flat timing of the first round of
  ``top_route_7.rst`` read hold 6 to 7 ps below the top alone at the
  tiles' pins (beats -2.0 ps at FF, request to grant -1.2 ps at SS).
- Rounds: the first from the router's database, each later one from the
  last round's result, each on sign-off's extraction of the last GDS.

3. The top of record: run 17's first repair round, checked clean
=================================================================

The repaired top of ``top_route_7.rst`` (``build/flow/top_b``: 22 cells
added, 244 nets rerouted, setup -15.6 ps and 5 slew pins in sign-off) was
copied and taken through the sessions (``build/flow/top_c``, now
``build/flow/top``; eight threads on cores 0 to 7):

==============================  ==============================================
Session                         Result
==============================  ==============================================
rule check, whole top           241 markers, 68 between a rerouted net and
                                another; 62 nets lose their wires (7.0 min,
                                32 GB)
held routing                    62 nets, 0 violations (17.9 min)
rule check, every routed net    32 markers between a routed net and another;
                                23 routed nets lose their wires, 32 spots kept
                                out (3.9 min)
held routing, 4 sessions        one net kept one violation against a spot
                                kept out on M2 beside the spine; with no spot
                                kept out on M1 and M2 it routed clean
rule check and held routing,    10, 6, 6, 5 and 7 markers (two of them on M2
5 rounds                        beside the arbiter at the same spot each time
                                until both nets were rerouted), 2 to 5 nets a
                                routing (1.6 to 2.2 min), checks 0.2 to 0.3 min
rule check                      0 markers between a routed net and another;
                                5 naming one routed net alone, left (FLW-0989)
fill, report, GDS, joins        11 minutes
==============================  ==============================================

The sessions before the fix of the names (the first rule check and the
62-net routing) ran with the escapes taken off: the bus-bit nets of those
markers were left in place there and caught by the later checks.

This database is the top of record: top run 17, its first repair round
(commit d04c182: 5 ps hold margin, no section 5b), and the rule-check
sessions (commits 7f42a9c to 4774f62). It is not what ``make top-repair``
now builds (two rounds, 12 ps hold margin, section 5b, the sessions from
the start): ``tb/pending``, top_rebuild.

The first round of the current ``make top-repair`` was also run on run 17
(``build/flow/top_d``): section 5b rerouted 31 nets for their M2/M3 runs,
22 cells were added, 270 nets routed (22.2 min); its sessions were where the
attempts of section 1 were made, and after the 1 um halo had sent 1,435
nets back to routing it was stopped (2,241 router violations in the first
pass of that routing). It has no sign-off.

One flaw of the sessions as they ran here: the list of nets routed since
the last check was written anew by each routing, so after the five
routings in a row (the net held up by the M2 spot) the next check covered
only the last one's net, and 22 nets of the first of them were not
checked by the router's check. Sign-off's routing check below passes all
the same. The list now accumulates until a check empties it, and a clean
check is repeated around every net of the stage (commits f214b4a,
4ead775).

4. Sign-off of the top of record
================================

``signoff run signoff/inanga_voc.toml --record`` (``build/signoff/inanga_voc``,
eight cores 0 to 7, beside the ECO's flow on cores 8 to 13):

====================  ===============================  ===============================
Check                 Top run 17 (``top_route_6.rst``)  Top of record
====================  ===============================  ===============================
setup, SS             -31.5 ps, 6 endpoints            -12.3 ps, 2 endpoints (frame
                                                       buffer to top_beat[60])
hold                  -9.0 ps SS, -4.4 ps FF           pass
slew pins over 320    15, worst 403.1 ps               5, worst 406.6 ps
routing               pass                             the whole run's check ended by
                                                       the out-of-memory killer (-9);
                                                       run again on its own
                                                       (``--only routing``,
                                                       ``build/signoff/inanga_voc_routing``,
                                                       25.6 min): pass
clocks, LVS, IR       pass                             pass
power, equivalence,   pass                             pass
bench, gatesim,
mutants, rtl
====================  ===============================  ===============================

The five slew pins: u_core_registers/wire2849/A 406.6 ps, wire3001/A
401.2 ps, u_core_registers/wire2574/A 366.3 ps, repair_bay_2/A 355.7 ps,
bay_repeater_north_134/A 326.3 ps.

Flat, with the tile of record (``make flat-timing``, ``make clock-skew``):
SS setup -12.3 ps, hold -2.2 ps (request to grant, at
u_bus_centre/u_arbiter/first_mask[1]/D); FF setup +227.4 ps, hold -4.8 ps
(the tiles' beat pins into u_bus_centre/centre[84]/D); inside the tiles
FF hold +5.3 ps. Core skew 98.1 ps at SS and 72.6 ps at FF (tiles 79.8 ps
each at SS, the top's own registers 75.3 ps).

The whole run ended with SIGNOFF FAIL: 26 checks passing, among them DRC
on all 775 windows (5,332 s), LVS, levels and the die-area goals; routing
failed for the out-of-memory end of its check (passing on its own, as
above); slack and electrical open (``tb/pending``). IR drop 1.64% on the
worst rail (11.5 mV) at 595.1 mW, each tile at 73.7 mW.

5. The ECO on the top of record
===============================

``make top-eco`` on the top of record (six threads on cores 8 to 13):
133 cells added, 25 spare gates used, 0 moved, 0 resized, 71 removed, 280
nets rerouted in 13.6 minutes, one router violation left for the
sessions; request-to-grant loop setup 327.6 ps before and 247.9 ps after
on the flow's estimates. Rule-check sessions around the ECO's nets (box
227 to 651 um by 192 to 212 um, 0.3 to 0.7 min a check): 60, 38, 23, 17,
8 and 7 markers between a rerouted net and another; then two routings in
a row kept three router violations on the same six nets (shorts on M3
and a cut spacing on V3 among the ECO's own nets in the arbiter's room,
near 437, 196 um), where the spots kept out on M3 may crowd the room (not
verified). The sessions ran on CPUs shared with the local CI. The ECO's
fill, GDS, frozen-tile check and sign-off on this base have not run.
