.. ===========================================================================
.. top_route_11.rst  The widening rule against M7.W.3, the top's sign-off
.. ===========================================================================

==============================================================================
The widening rule against M7.W.3, and the top's whole sign-off
==============================================================================

This record continues ``top_route_10.rst``. The top of record (top run 17
with three repair rounds) passed every sign-off check but DRC, which
found 16 markers of M7.W.3 at the short M7 jogs of the nets that the
repair rounds had widened at twice the width. A short piece of M4 to M7
whose width is an even multiple of the minimum breaks that family of
rules: the deck looks at the ends of pieces shorter than 0.48 um (M4, M5)
or 0.64 um (M6, M7).

Each attempt ran the third round again on a copy of the second round's
folder (``build/flow/top_e``) with its sign-off (``top_e_judge``), eight
threads on cores 7 to 14, and was judged at the held routing's first pass
against the top of record's (398 markers, clean after six passes).

1. Four attempts at the rule
============================

============  ==========================================  ==================================  ==========================
Folder        Widened nets' rule                           Held routing                        Outcome
============  ==========================================  ==================================  ==========================
top_j         three times the width on M3 to M8            1,805 after pass 1, 84 after 10     sessions did not clear
                                                           (41.6 min); session 1 86 again      them; stopped
top_k         twice on M3 to M6, three times on M7         1,874, then 727 and 546             stopped
top_l         twice on M3 to M6, the minimum on M7         2,085 after pass 1                  stopped
top_m         the minimum on M7, twice on M8, nothing      444 after pass 1                    see below
              below M7 (twice the spacing on M7 and M8)
============  ==========================================  ==================================  ==========================

The markers that stayed in the first three were RECTONLY on M4 and M5
(21 and 3 of the 84 on top_j; 192 and 530 after the first pass on top_k),
all on the widened nets' own via stacks (``u_core_registers/net2849``,
27 markers). The settings showed why: the rule that the top of record
used had been made in the first round with the widening on M7 and M8
alone, and the later setting, twice the width on M3 to M8 (commit
e507985), never took effect, because a rule of that name already stood in
the database. Every attempt that made a new rule widened M3 to M6 for the
first time. top_m returns to M7 and M8 and keeps M7 at its minimum width,
so that no jog on M7 is an even multiple of it; the spacing stays twice
the minimum. The receivers of the widened nets read 98 to 186 ps of slew
at SS with twice the width on M7 (the top of record, sign-off's SS
parasitics read in OpenSTA); a 200 um run of M7 at the minimum width adds
about 35 ps, well inside 320 ps.

The rule now stands in every round (``REPAIR_WIDE_LAYERS=M7:M8``,
``REPAIR_WIDE_WIDTHS=M7x1,M8x2`` in ``TOP_REPAIR_ENV``), so that ``make
signoff`` builds it from the first round on.

2. The round of record (``build/flow/top``, formerly ``top_m``)
================================================================

Settings of commit 8dc93f6. The round did what the third round of record
did before: no leaf delay fitted (three spine leaves with capture setup
-0.8 to 5.2 ps, their latest registers 583.5 to 586.1 ps of the 605 ps
bound), the tap of the sampler's registers lifted, 11 slew nets under the
widening rule and two of their drivers sized up, 1 cell added, 125 nets
rerouted (90 of them neighbours' nets). Two nets of the first round's rule
took the new one and were routed again.

================================  ==============================================
Step                              Time
================================  ==============================================
held routing                      21.4 min (444, 35, ... 1 markers; 2 left,
                                  3 nets for the sessions)
sessions 1 to 8                   clean rule check at session 8, about 25 min
fill, final report, GDS, joins    about 13 min
sign-off ``--only`` (judge)       4 min (``build/signoff/top_m_judge``)
================================  ==============================================

The judge passed parasitics, slack, electrical and clocks: setup
+14.7 ps at SS, hold +15.0 ps at SS and +6.5 ps at FF; no slew pin over
320 ps, the worst still ``u_core_registers/wire2295/A`` at 319.7 ps, a net
that no round touched; clock skew 61.4 ps, clock slew 24.4 ps. These are
the third round's figures of ``top_route_10.rst`` to the tenth of a
picosecond: the width of M7 on the eleven widened nets moved no path that
sets a figure.

3. Whole sign-off of the top of record
=======================================

``signoff run signoff/inanga_voc.toml --record -j 8`` on ``build/flow/top``
(cores 7 to 14, 1 h 36 min beside the ECO, ``build/signoff/inanga_voc``),
on the flows of commit 8dc93f6, the open DRC row taken out first (commit
7a8d51d):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed, 5721 s
           note: the deck ran on 775 of the die's 3872 windows; --seed draws others
   SIGNOFF PASS inanga_voc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ===========================================================
Item                   Sign-off's line
=====================  ===========================================================
setup, SS              +14.7 ps, ``u_frame_buffer/advance`` to
                       ``u_bus_centre/top_beat[30]``
hold                   +15.0 ps at SS, +6.5 ps at FF
signal slew            0 pins over 320 ps; worst ``u_core_registers/wire2295/A``
                       319.7 ps at SS
clock slew, TT         24.4 ps (at most 60)
port skew, SS          29.5 ps core_clk (at most 50.9), 4.2 ps hclk
IR drop                VDD 1.50% (10.5 mV at u_tile7), VSS 1.64% (11.5 mV at
                       u_tile4)
power                  595.1 mW at TT on the workload
=====================  ===========================================================

The 775 windows are the deck's own draw; the round's first form had its
16 M7.W.3 markers in them, and they are gone. The other 3,097 windows
were not run.

4. Flat timing and skew
=======================

``make clock-skew flat-timing FLAT_DIR=build/flat_rec4`` on the tile of
record and this top, both routed and extracted:

.. code-block:: text

     level      registers       min       max      mean    spread   (SS)
     u_tile0        7509     521.8     601.6     551.8      79.8
     u_tile6        7509     537.0     616.8     567.0      79.8
     top            3454     525.7     592.4     562.7      66.7
     all           63526     520.5     616.8     558.1      96.3
     spread across tiles and top             96.3 ps (limit 100)

==========  ===========  ==========  ==========  ==========
Corner      Core skew    Setup       Hold        Verdict
==========  ===========  ==========  ==========  ==========
SS          96.3 ps      +11.1 ps    +4.1 ps     pass
FF          74.1 ps      +225.4 ps   +1.2 ps     pass
==========  ===========  ==========  ==========  ==========

The worst flat setup is the scan ports of tile 7 at SS; the worst flat
hold at FF is the top's (the tiles' FIFO level pins into the top,
+1.2 ps), inside the tiles +5.3 ps. ``make slvt-share`` on the two
databases: tile 19.53%, top 27.08%, block 19.88% (limit 32%).

5. The ECO on this top
======================

``make top-eco`` (six threads, cores 0 to 5) from this top's routed
database: 94 cells added, 25 spare gates used, 71 cells of the base
arbiter removed, 315 nets routed, the first routing 30.9 minutes with no
violation (beside the top's sign-off and the release run); request to
grant on placement estimates 327.6 ps before, 247.9 ps after. Its
rule-check sessions found 88, 55 and 36 markers between a rerouted net
and another in sessions 1, 4 and 9, as the ECO on the earlier top did
(60, 38, 23, clean at session 36); session 14 found 60 again. The
markers between two nets lie almost all at the spine's centre, x = 400 to
500 um and y = 150 to 250 um, where the arbiter's new cells and the beat
nets meet, on M3 and M4 (corner spacing and end-of-line rules), each
session's rerouted nets landing on new spots beside the kept-out ones.
The sessions were still running at this record's commit, so the ECO's
sign-off has not run on this base.

6. ``make signoff`` in stages: release run 1
=============================================

The whole rebuild takes longer than a working session, and a stopped
session ends every run, so ``make signoff`` now runs in stages
(``scripts/signoff_all.sh``): tile, tile repair, top route, three top
repair rounds, ECO, and the three sign-off runs. Each leaves a stamp with
the key of the committed content that it read, chained to the stage it
reads from; a later ``make signoff`` on the same build folder goes on
from the first stage whose stamp does not hold its key, and a stage
stopped part-way goes on from its kept results. The recipes' own settings
(``Makefile``, ``flow/top/top.mk``) are not in the keys: after a change
there the stages that it touches lose their stamps by hand.

A clean clone of commit a857a8e started the rebuild at 04:28 on cores 0
to 6 at a lower priority. Its tile stage reached the tile's repair step
(full reroute, 23 GB) and was ended there by the out-of-memory killer at
06:54, beside the top's sign-off and the ECO. It was resumed at 08:40 on
commit 6b98ca3 (cores 7 to 14) from its kept routed tile; the stage had
not finished at this record's commit.
