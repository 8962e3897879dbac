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
