.. ===========================================================================
.. top_route_10.rst  The third repair round: small changes, beat nets on upper layers, the early tap lifted
.. ===========================================================================

==============================================================================
The third repair round: few changes, upper layers, the earliest tap lifted
==============================================================================

This record continues ``top_route_9.rst``. The first two repair rounds on
top run 17 rerouted 1,183 to 6,109 nets each (hold buffers, the setup
repair's resizing and every neighbouring cell's nets), and the worst beat
bit moved from round to round (-12.3 ps, then -0.8 ps at SS); the second
round also left the flat core skew at 101.6 ps at SS. The third round
(``TOP_REPAIR_R3_ENV`` in ``flow/top/top.mk``) starts from the second
round's routed database and its sign-off (``build/signoff/top_e_judge``)
and changes little on purpose:

* no setup repair (``REPAIR_SETUP_REPAIR=0``); setup is left to the tap
  delays of section 4 and to the layers of the nets below;
* hold repaired only below 6 ps;
* the nets of paths within the 8 ps setup margin that run over 40 um on M2
  and M3 (section 5b), the widened slew nets (section 5), and every
  rerouted net that ran 50 um or more on M5 to M7, routed with the clock
  nets' layer range (M5 and up) in global routing (``REPAIR_UPPER_LIST``,
  ``flow/route_held.tcl``);
* the early clock leaves lifted at their tap (section 4b), where the hold
  of the paths from outside the tap keeps 18 ps a delay buffer above the
  6 ps margin.

Flows of commits 55c36de to e7ff1e7, eight threads, the sign-off judged
with ``--only parasitics,slack,electrical,clocks``. Each attempt ran on a
copy of the second round's folder.

1. First attempt (``build/flow/top_g``)
=======================================

Settings of commit 55c36de (per leaf, no hold limit on the delays, no
layer rule for neighbours). The round added 23 cells: a delay buffer in
front of three spine leaves (capture setup -0.8 to 4.5 ps) and of each of
the 18 leaves of tap north_1 (the block's earliest registers, 513.7 to
520.7 ps), and sized up two drivers; 11 slew nets were widened and routed
on M6 and M7 (the 207 um channel net ``net5192`` went from M2/M3 to 199 um
of M7). It rerouted 609 nets, 567 of them neighbours' (held routing 18.2
minutes).

Two things held the sessions up, and each got a rule:

* the root net of tap spine_3's tree, rerouted beside a new buffer, kept
  one M3 spacing violation against the VSS via shapes 0.11 um from its
  buffers' pins in seven sessions running, under the tree's double-spacing
  rule: such a net now loses that rule after a violation against the
  supply (FLW-0858, commit 881a916), and it routed clean at once;
* one corner-spacing marker between three ``u_sampler`` nets on M2 came
  back at (209.8, 405.7) um in six checks running: an M1/M2 marker that
  comes back within 0.5 um now gives its nets twice the spacing on M2 and
  M3 (FLW-0857), and the next check was clean.

The check over every routed net was clean at session 40, the last one
allowed. Sign-off (``build/signoff/top_g_judge``):

===================  =====================================================
Check                Result
===================  =====================================================
setup, SS            -53.5 ps, 1 endpoint (``top_beat[49]``)
hold, FF             -0.2 ps at ``top_beat[12]/SI`` (a scan hop from the
                     next leaf, behind a delayed spine leaf)
slew, SS             6 pins, worst ``top_beat[49]/D`` 586.7 ps
clocks               16 of 16 pass
===================  =====================================================

Causes, read from the routed database: three beat nets from the north
margin to the spine (``net447``, ``net449``, ``net455``), rerouted only as
neighbours of a new delay buffer, went from 205 um of M7 to 203 to 206 um
of M3 and 17 to 26 um of M2; a 211 um net across the north row
(``net5093``) likewise. The delay buffer in front of spine leaf
``clkbuf_3_2_0`` took 21.7 ps at FF once extracted, where the repair had
read hold +6.5 ps on its estimate. Hence commit 044c811: a rerouted net
with 50 um or more on M5 to M7 keeps to those layers (also as a held
partner in the rule check), and a delay counts hold per buffer.

2. Second attempt (``build/flow/top_h``)
========================================

Settings of commit 044c811: 25 ps of hold a delay buffer, per leaf. No
leaf was delayed (hold 11.5 to 17.9 ps at each, on paths among the
leaves' own registers); no cell added, two drivers sized up, 88 nets
rerouted (57 neighbours'), 34 of them with the upper layers. Held routing
13.1 minutes with no violation, the check clean at session 5. Sign-off
``--only`` passes slack, electrical and clocks (figures as in section 3).
Its flat core skew stays where the second round left it (101.6 ps at SS),
since no clock changed. The three beat nets of section 1 kept their 205 um
of M7.

3. Third attempt, the top of record (``build/flow/top``)
========================================================

Settings of commit e7ff1e7: 18 ps of hold a delay buffer (a BUFx4f of the
tap chains takes 8.8 to 11.2 ps at FF and 15.5 to 17.5 ps at SS, extracted)
and the early leaves lifted at their tap, so that only paths from outside
the tap lose hold. Run on cores 7 to 14 at eight threads.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
section 4 (spine leaves)                   none delayed: hold 11.5 to 13.9 ps
section 4b (early tap)                     ``register_clock_tap_north_1`` (320
                                           registers, 513.7 to 520.7 ps) behind one
                                           delay buffer; hold from outside the tap
                                           24.7 ps over 3,096 paths, launch 159.2 ps
section 5 (slew)                           11 nets widened, 2 drivers sized up
section 5b (setup paths on M2/M3)          69 nets within the margin, 24 rerouted
keep-upper                                 10 neighbours' nets with 50 um or more on
                                           M5 to M7
changed                                    1 cell added, 123 nets touched, 34 of them
                                           routed with the upper layers
held routing                               17.1 min, no violation (started 00:18)
rule-check sessions                        141 markers (16 between a routed net and
                                           another), 113 (2), 31 (1), 22 (0); the
                                           check over every routed net clean at
                                           session 7 (00:57)
fill, final report, GDS, supply joins      13 min (01:10)
=========================================  ==========================================

Sign-off, ``--only parasitics,slack,electrical,clocks``
(``build/signoff/top_i_judge``, judged before the folder became
``build/flow/top``):

===================  =====================================================
Check                Result
===================  =====================================================
setup, SS            +14.7 ps (``u_frame_buffer/advance`` to
                     ``top_beat[30]``); -0.8 ps before
hold                 +14.8 ps at SS, +6.5 ps at FF
slew                 0 pins over 320 ps (11 before), worst
                     ``u_core_registers/wire2295/A`` 319.7 ps
clocks               16 of 16 pass
===================  =====================================================

The beat family's 24 long M2/M3 nets, on M5 and up, took setup from
-0.8 to +14.7 ps without a resized cell. The worst slew pin stands
0.3 ps under its limit: a net that this round did not touch.

Flat, the tile of record with this top (``make clock-skew``,
``build/flat_i``, views extracted from both routed databases):

========  ==========================  ===============  ==================
Corner    Top's registers, min-max    All, min-max     Spread
========  ==========================  ===============  ==================
SS        525.7 - 592.4 ps            520.3 - 616.2    95.9 ps (101.6
                                                       before)
FF        332.5 - 366.6 ps            323.9 - 397.6    73.7 ps
========  ==========================  ===============  ==================

The layout of this top is pictured in ``runs/inanga_voc_run17r3_layout.png``,
the flow's routing view from its final report (``final_routing.webp.png``),
copied unchanged.

The earlier top of record (run 17 with its first round) is kept in
``build/flow/top_rec1``, its ECO in ``build/flow/top_eco_rec1``.

4. Whole sign-off of the top of record
=======================================

``signoff run signoff/inanga_voc.toml --record`` on ``build/flow/top``
(eight threads, 1 h 32 min, ``build/signoff/inanga_voc``): SIGNOFF FAIL
with 28 checks passing, among them slack (setup +14.7 ps at SS, hold
+14.8 ps at SS and +6.5 ps at FF), electrical (no slew pin over 320 ps),
clocks, routing (no marker), LVS, IR drop (VDD 1.50%, VSS 1.64%), power
(595.1 mW at TT with each tile at 73.7 mW), equivalence, bench, gatesim,
mutants, rtl, levels and the die-area goals. A first start was stopped
at its electrical check, which asked for the open rows of the top's
slack and electrical misses to go (nothing failed under them); they were
taken out and the run started again.

DRC fails on one rule, M7.W.3 (an M7 wire across its preferred direction
whose width is an even multiple of the minimum): 16 markers in the 775
windows that the deck ran, each 0.064 um wide, twice M7's 0.032 um, at
x = 443.7 um and 491 to 504 um by the spine (y = 202 um) and the north
margin (y = 416 to 418 um): the short M7 jogs where the nets widened at
twice the width (section 5 of the round, and one net of the first round)
leave or join their via stacks. The earlier top of record and the second
round's result passed DRC on the same windows; this round routed eleven
widened nets on M5 and up, where the first rounds' one widened net and
the second round's bay nets ran lower.

The widening rule is now three times the width (an odd multiple) and
twice the spacing (``REPAIR_WIDE_FACTOR=3``), and a net that an earlier
round widened at twice the width takes it and is routed again. The third
round runs again with it on a copy of the second round's folder
(``build/flow/top_j``, cores 7 to 14): two nets of the first round's
twice-width rule took the new one beside the eleven of this round; its
held routing took 41.6 minutes and left 84 violations on 134 nets for the
sessions (17.1 minutes and none at twice the width). It had not been
judged at this record's commit.
The ECO on this top (``make top-eco``) first stopped on DRT-0053 in a
second detailed route of one session (since fixed: one round, the rest
in sessions), then ran its first routing clean and four rule-check
sessions before it was stopped, the base being about to change.
