.. ===========================================================================
.. release_2.rst  Release run 2 and a preview of the mended top
.. ===========================================================================

==============================================================================
Release run 2, and a preview of the top with the AHB slave's mend
==============================================================================

The AHB slave's crossing now holds its FIFO entry, write pointer and read
acknowledge at every ``hclk`` edge that samples ``hresetn`` low (commit
c382637). Before it, the edge that first sampled ``hresetn`` low still
pushed the cut data phase with the reset cycle's HWDATA, and the core
executed that entry. The change is in the top alone, but no routed
database of either level was at hand, so both revisions of the top are
rebuilt by ``make signoff`` rather than changed by a functional ECO on a
routed top.

1. Stage keys
=============

The tile stage's key read all of ``rtl/`` and ``designs/``, so the mend
and a new run in the ECO revision's bench list would have rebuilt the
tile. The tile stage now reads ``rtl/common``, ``rtl/tile``,
``flow/tile``, ``constraints/voc_tile.sdc`` and
``designs/voc_tile.json``, and the top's route stage reads ``rtl/top``
(commits 15c60b7 and 6f3728c). The hand-off scripts are left out of the
sign-off stages' keys. Release run 2's tile stages ran under the keys of
commit 15c60b7, whose tile stage still read all of ``designs/``. The
content that both stages read is the same at commit df49bea (``git diff
15c60b7 df49bea`` over the tile's and its rounds' paths is empty), so
their stamps were given the keys of df49bea by hand, and the top's
stages run on that commit.

2. The tile stage
=================

A clean clone of commit 15c60b7 (``/var/cache/release2``) ran ``make
signoff``'s tile and tile-repair stages on eight threads pinned to cores
7 to 14, from 21:27. ``make tile`` took 139 minutes. Sign-off's
extraction and timing at the start of the first repair round
(``tile_repair_rc_1``) gave the figures of tile run 11 after its repair
stage to the picosecond, so the tile's flow repeats at a fixed thread
count:

====================  ===========================  ===========================
Item                  Tile run 11, repair stage    Release run 2, make tile
====================  ===========================  ===========================
setup, SS             -4.1 ps (rb_gnt to grant)    -4.1 ps (rb_gnt to grant)
hold, TT / FF         -4.1 ps / -10.6 ps           -4.1 ps / -10.6 ps
clock slew, TT        14 pins over 60 ps           14 pins over, worst 67.9 ps
====================  ===========================  ===========================

``make tile-repair`` then ran its three rounds, each from sign-off's
extraction of the round before (``tile_repair_rc_1`` to ``_3``). The
first two rounds gave tile run 11's figures again:

====================  ===========================  ===========================
Item                  Tile run 11                  Release run 2
====================  ===========================  ===========================
after round 1         setup +7.5 ps, hold +6.5 ps  setup +7.5 ps, hold +6.5 ps
                      at FF, 5 clock pins over     at FF, 5 clock pins over
                      (61.9 ps)                    (61.9 ps)
after round 2         setup +7.3 ps, hold +5.4 ps  setup +7.3 ps, hold +5.4 ps
                      at FF, clock slew 51.8 ps    at FF, clock slew 51.8 ps
====================  ===========================  ===========================

The third round, with the skew step, ended the stage at 02:47 (181
minutes for the three rounds). Sign-off with ``--only
parasitics,slack,clocks`` on its final database
(``build/signoff/tile_final_judge``) gave the tile of record's figures:
setup +16.5 ps at SS, hold +15.6 ps at SS and +5.3 ps at FF, clock slew
51.8 ps at TT, port skew 23.6 ps at SS. So ``make signoff`` rebuilds the
tile of record from a clean checkout.

Its whole sign-off, the tile-signoff stage of ``make signoff`` with
``--record`` (``build/signoff/voc_tile`` in the clone, on commit 836fe5f,
eight threads on cores 8 to 14, 121 minutes beside the top's first round
and a local CI run), gave SIGNOFF PASS: 27 checks passed, and lock,
frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(the clone has no locked limits beside it). The 13 figures that it wrote
to ``runs/signoff.csv`` are those of the tile of record, digit for digit
(setup +16.5 ps, hold +5.3 ps, 73.83 mW); IR drop 0.55% (VSS), port skew
23.6 ps at SS, clock slew 51.8 ps at TT.

3. Preview of the mended top
============================

To see early whether the top with the mend behaves as top run 17 did, a
clone of commit df49bea (``/var/cache/preview``) ran ``make top-route``
on copies of the tile from ``make tile``, that is before the tile's
repair rounds, on cores 0 to 6 (eight threads) beside the tile's rounds.
It is not a level of record: the tile of record comes after the rounds,
and ``make signoff`` starts the top's stages from it.

=====================================  ===================  ==================
Item                                   Top run 17           Preview
=====================================  ===================  ==================
bay repeaters released before GRT      140                  140
tree, setup at SS (estimates)          -31.9 ps             -26.5 ps
tree, hold at FF (estimates)           --                   -3.9 ps
global route                           no overflow          no overflow
setup after global route's repair      +0.2 ps              +3.3 ps
detailed route, first pass             --                   7,728 markers
detailed route, end                    0 markers, 93.6 min  1 marker, 80.8 min
=====================================  ===================  ==================

The marker that detailed routing left is a short on M6 between
``net3065`` and the blockage of ``u_tile6`` at (444.36, 185.60) um, a
0.03 um overlap at the tile's edge. The repair rounds reroute their
nets with the router's rule check after each held routing, which is
where such a marker is taken up; whether the rebuilt top has it is seen
only in its own run.

Sign-off with ``--only parasitics,slack,electrical,clocks,routing`` on
the preview (``build/signoff/preview``), before any repair round:
slack passes (30 of 30 items: setup +0.5 ps at SS, hold +2.5 ps at SS,
+1.8 ps at TT and +4.6 ps at FF) and clocks pass (16 of 16), and electrical
fails with 11 pins over 320 ps at SS (worst
``u_bus_centre/u_arbiter/load_slew5027/A`` at 449.2 ps, then
``u_core_registers/wire2805/A`` at 375.1 ps), against top run 17's 15
pins and its -31.5 ps of setup before its rounds, which its three
repair rounds brought to none and to +14.7 ps.
Routing fails on the one M6 marker above, and passes its other items
(no open among 24,954 signal nets, no net above M7).

4. Crossings of the top
=======================

The reset entry for the synchronized core reset went back to the
``synchroniser`` scheme, and the entry that sign-off takes on its reason
names bit 0 of the tiles' transmit tag alone (commit 288c504). Sign-off's
crossings check (``--only crossings``) on a trial top after its tree
(RTL of commit c382637, views of a placed tile) passed 8 of 8 items: no
unlisted crossing, 9 crossings under the core-to-``hclk`` synchroniser
entry, 8 under the tag bit. The whole runs of both revisions judge it on
the routed tops.

5. The top's route stage
========================

The top's stages started at 02:49 on commit df49bea (cores 0 to 6, eight
threads) and were ended by the session's stop during the bumps step after
placement. The clone was brought to commit 836fe5f, which changes only
records and the README (the top's stage keys stay those of df49bea), and
``scripts/signoff_all.sh`` went on from the kept results at 03:41 on
cores 0 to 7, eight threads: the tree, global and detailed routing, fill,
final report, GDS and supply joins, 98 minutes.

=====================================  ===================  ==================
Item                                   Preview              Release run 2
=====================================  ===================  ==================
bay repeaters released before GRT      140                  140
tree, setup at SS (estimates)          -26.5 ps             -26.6 ps
tree, hold at FF (estimates)           -3.9 ps              +0.3 ps
global route                           no overflow          no overflow
repair after global route              --                   no setup miss,
                                                            383 hold buffers
detailed route, first pass             7,728 markers        7,652 markers
detailed route, end                    1 marker, 80.8 min   0 markers at the
                                                            5th pass, 72 min
=====================================  ===================  ==================

The tile of record (after its rounds) in place of the tile from ``make
tile`` left no marker at the end of detailed routing: the M6 short at
``u_tile6``'s edge of the preview is not there.

The first repair round started at 05:19. Sign-off's extraction of the
routed top (``top_repair_rc_1``, ``--only
parasitics,slack,clocks,electrical``): setup -30.8 ps at SS
(``u_frame_buffer/advance`` to ``u_bus_centre/top_beat[53]``, 3 of 8,695
endpoints, -52.0 ps in all), hold +4.5 ps, clocks pass, 7 slew pins over
320 ps at SS (worst ``u_bus_centre/u_arbiter/load_slew5245/A``, 430.1 ps,
on ``tile_grant[7]``). The round delayed five clock leaves, sized up one
driver, widened seven slew nets on M7 and M8, rerouted 13 nets for their
wires on M2 and M3, and with the neighbours of 264 changed cells rerouted
4,801 nets (33.6 minutes). Its sessions:

=======  ==============================================================
Session  Result
=======  ==============================================================
1        routing, 1.9 min, clean
2        rule check: 556 markers, 301 between a rerouted net and another
3 to 5   routing, 15.2, 2.7 and 1.4 min
6        rule check: 373 markers, 114 between a rerouted net and another
7 to 11  routing, 23.4 min (107 violations), then 15.3, 3.6, 3.3, 1.2 min
12       rule check: 301 markers, 95 between a rerouted net and another
13 to 15 routing, 19.7, 7.5 and 2.2 min
16       rule check: 235 markers, 55 between a rerouted net and another
17, 18   routing, 23.9 min (14 violations), 4.7 min
19       rule check: 196 markers, 28 between a rerouted net and another
20, 21   routing, 17.4 min (31 violations), 11.4 min (6 violations)
=======  ==============================================================

With the working session near its end, the round was stopped by hand at
09:04, right after session 21 had written its database and before
session 22 started, and its inputs for session 22 (the database and the
net, keep-out and spot lists) were copied to ``round_1.resume`` with the
round's key, as ``flow/top/top.mk`` does itself since commit b8f557f. A
later ``make signoff`` on the same build folder goes on with session 22.
The clone was then brought to commit 2f2b45b and ``make signoff``'s
round stages started again at 09:12: the round printed "kept repair and
sessions to 21 ... on with session 22" and ran session 22, so the
stopped round goes on where it was. The tile-signoff stage's stamp was
given the key of that commit by hand: between commit 836fe5f, on which
it ran, and 2f2b45b the content that its key reads differs only in
``scripts/signoff_all.sh`` (the stage driver, which sign-off does not
read) and in one open row of ``tb/pending`` whose name names no check.

The round went on from session 22 (09:12) to the end of that working
session, and from session 24 at 11:15 on commit 6ff3e8e (records only
changed; the round's key stayed). Its sessions from 22:

=======  ==============================================================
Session  Result
=======  ==============================================================
22       routing, 3.9 min, clean
23       rule check: 138 markers, 24 between a rerouted net and another
24 to 26 routing, 15.9 min (24 violations), 13.2 min (12), 4.2 min
27       rule check: 143 markers, 20 between a rerouted net and another
28, 29   routing, 22.5 min (27 violations), 4.3 min
30       rule check: 133 markers, 6 between a rerouted net and another
31       routing, 2.5 min
32       rule check: 41 markers, 2 between a rerouted net and another
33 to 38 routing, 4 min each: 2 violations, then one M2 spacing violation
         between ``u_ahb_slave/_1083_`` and ``u_ahb_slave/_1618_`` at
         (495.895, 407.052) um in sessions 34 to 38, the reports equal
         to the byte
=======  ==============================================================

Each session routes the nets that the last one left without wires
against the same held metal, so from session 34 on it repeated itself and
would have gone on to the cap of 60 sessions and failed. The round was
stopped by hand during session 39 (13:00). Commit e396eb0 adds a rule to
the sessions (``flow/route_repeated.tcl``): where the last two held
routings left the same violations, the next session also routes every
held signal net without a rule of its own, spanning at most 30 um, with a
wire within 2 um of a violation. A session that follows two different
reports, as every session of this round before 36 did, runs as before.
The round's kept inputs (``round_1.resume``, the state after session 38)
were given the new key of the round by hand, and the round went on from
session 39 at 12:58: it routed the two nets and 106 held nets around
them. A ``make signoff`` from a clean checkout would apply the rule at
session 36 to the same state (sessions 36 to 38 started from the
database that session 35 had left, and wrote the same), so from there its
sessions are this round's less three. The tile-signoff stage's stamp was
given the key of commit e396eb0 by hand as well: between commit 836fe5f,
on which it ran, and e396eb0 the content that its key reads differs in
the new session rule (used by the top's rounds only) and in one open row
of ``tb/pending`` whose name names no check; the sign-off stages' keys no
longer read ``scripts/signoff_all.sh`` (commit 18093ff).

At session 44 the check still named 8 markers, so the cap went to 80
sessions (commit 73c6d60, in ``flow/top/top.mk``, outside the keys); the
round was stopped during session 45 and went on from it at 13:16. Its
sessions from 39:

=======  ==============================================================
Session  Result
=======  ==============================================================
39       routing of the two nets and 106 held nets within 2 um of the
         repeated violation, 3.2 min, clean
40 to 44 rule checks naming 17, 12 and 8 markers between a rerouted net
         and another, each followed by a clean routing
45 to 56 routing (4, 2, 0 violations), check (6), routing (2, 0),
         check (5), routing (6, 0), check (3), routing, check (2)
57 to 64 routing (9, 1, 0), check (7), routing (1, 1, 0), check (3)
65 to 69 routing (5, 0), check (1), routing, check: none, and the check
         around every net that the round routed (6.0 min): none
=======  ==============================================================

From session 40 on, the markers between two nets lay in one spot of the
AHB slave, x 479 to 511 um, y 400 to 428 um in the north margin, mostly
corner spacing on M2 and M3. The round
ended clean at session 69 and went on with fill, GDS and the supply
joins: 105 minutes from the restart at session 45. The check around
every net that the round routed found 247 markers, none between a
routed net and another (78 name a routed net alone, 57 of them
end-of-line keep-out; the rest name no routed net, as the routed
database before the round had them).

Sign-off's extraction of the result (``top_repair_rc_2``, the second
round's input, ``--only parasitics,slack,clocks,electrical``): setup
-8.4 ps at SS (``u_bus_centre/centre[76]`` to
``u_core_registers/read_data[25]``, 14 of 8,695 endpoints, -45.5 ps in
all), hold +4.2 ps, clocks pass, 15 slew pins over 320 ps at SS (worst
``u_core_registers/wire2103/A``, 720.3 ps; 430.1 ps before the round).
The second round started at 15:01. It delayed three clock leaves of tap
``north_4``, put three slew pins behind bay repeaters, widened 12 nets on
M7 and M8, rerouted 14 nets off M2 and M3, added 140 cells and with
their neighbours rerouted 2,703 nets (25.9 minutes, 1 violation left).
Its rule checks at sessions 2, 4, 7, 10 and 17 named 211, 65, 29, 10
and 4 markers between a rerouted net and another, and both checks of
session 19 (0.2 min around the nets routed since the last check, 3.6
min around every net that the round routed) named none. A working
session's stop came during the round's fill and GDS steps, with the
inputs of session 19 kept (``round_2.resume``); the next ``make
signoff`` (from 17:40 the next day, clone at commit 73c6d60) ran session
19 again, clean, and the finish: 12 minutes.

5.1 Rounds three and four
-------------------------

Sign-off's extraction after the second round (``top_repair_rc_3``, the
third round's input): setup -13.2 ps at SS
(``u_frame_buffer/advance`` to ``u_bus_centre/top_beat[37]``, 3 of
8,695 endpoints, -21.2 ps in all), hold +4.2 ps, clocks pass, 4 slew
pins over 320 ps at SS (worst ``wire3210/A``, 444.3 ps, then
``scan_out_repeater_69_4/A`` 351.6 ps and
``u_bus_centre/u_arbiter/load_slew5245/A`` 347.2 ps). The last leg of
the setup path, ``bay_repeater_north_48`` to the beat register, ran
108.8 um on M2 and M3 (148.7 ps of slew at the D pin).

The third round (settings of ``TOP_REPAIR_R3_ENV``, no setup repair)
delayed no clock leaf (the capturing leaf of the -13.2 ps path has 12.4
ps of hold and its latest register at 594.3 of 605 ps: no delay fits),
put one delay buffer each in front of the early taps ``north_1`` and
``north_3``, widened the nets of the 4 slew pins on M7 and M8 (their
drivers crossed no bay row and were no weaker buffer), rerouted 24 nets
of setup paths within the margin off M2 and M3 (the beat path's 108.8 um
net among them), added 4 cells, and routed 125 nets in 9.4 minutes with
no violation. Its check at session 1 named 26 markers between a routed
net and another, session 2 routed them clean, and both checks of session
3 named none: 34 minutes for the round with its finish.

Sign-off after the third round (``--only
parasitics,slack,clocks,electrical``, ``build/signoff/top_r3_judge``):
slack passes (30 of 30 items; setup +17.5 ps at SS, hold +7.1 ps), clocks
pass (16 of 16), and electrical fails on one pin at SS:
``u_bus_centre/u_arbiter/load_slew5245/A`` at 420.5 ps, where it had
read 347.2 ps before the round. Its net is the grant wire
``tile_grant[7]``, which the arbiter's ``AND5x1`` gate drives from the
spine's centre to tile 7; the round's rule for a slew pin behind no bay
row (a stronger buffer, else twice the width on M8) had widened it, and
for a gate that weak the wider wire is more load. The fourth round
(commit cbeee68, ``flow/top/slew_driver.tcl``, stage ``top-repair-4``)
puts a ``BUFx12f`` beside each logic gate that drives a slew pin of
sign-off's report, which then drives the net, with its name and its
rule, to the loads more than 20 um away, and changes nothing else. On
the third round's result it added ``repair_driver_0`` at (434.65,
201.42) um beside ``u_bus_centre/u_arbiter/_074_``, which keeps the
arbiter's own buffer ``load_slew5245`` 1 um away; 34 nets (32 of cells
beside the new one) were routed in 3.0 minutes with no violation. Its
check at session 1 named 4 markers between a routed net and another,
session 2 routed them clean and both checks of session 3 named none: 19
minutes with the finish. Sign-off with ``--only
parasitics,slack,clocks,electrical`` (``build/signoff/top_r4_judge``)
then passed all four (electrical 13 of 13 items); its routing check was
stopped to start the whole run.

5.2 Whole sign-off of the rebuilt top
-------------------------------------

The top-signoff stage with ``--record`` on commit 33a10e4 (cores 0 to
7, 68 minutes, beside the ECO on cores 8 to 13): SIGNOFF PASS, 28 checks
passed (lock, frozen, antenna, rebuilt, faults and record not
applicable). Figures, with the earlier top of record's (top run 17) for
comparison:

=============================  ==========================  ==================
Figure                         release run 2, round 4      top run 17
=============================  ==========================  ==================
setup at SS                    +17.6 ps                    +14.7 ps
hold at SS, TT, FF             +25.2, +15.7, +7.1 ps       +15.0, --, +6.5 ps
worst signal slew (cell pins)  307.1 ps (``_234_/A2``)     319.7 ps
clock slew at TT               33.4 ps                     24.4 ps
port skew (core clock, SS)     25.4 ps                     29.5 ps
IR drop VDD, VSS               1.50%, 1.64%                1.50%, 1.64%
power                          595.1 mW                    595.1 mW
synthesised cells              17,720                      17,732
wire length                    424,332 um                  424,283 um
DRC                            775 windows, pass           775 windows, pass
=============================  ==========================  ==================

Its 14 recorded figures went to ``runs/signoff.csv`` (the ECO
revision's rows there are still those of top run 17's ECO). The top's
abstract and Liberty views were then written from it with the base rule
of ``make block-views`` (one OpenROAD session a corner, four threads):
405 signal pins, outline 877.896 by 438.920 um, largest table value
1,268.7 ps at SS, 958.4 ps at TT and 796.6 ps at FF. The layout picture
``runs/inanga_voc_release2_layout.png`` is the flow's final report image
of this database.

5.3 Flat timing, skew and SLVT share
------------------------------------

``make flat-timing`` on the release clone's routed tile and top
(``build/flat_r2``): FF passes (setup +214.3 ps, hold +5.3 ps inside the
tiles; through the tile pins, request to grant +529.9 ps setup and +30.0
ps hold), SS fails: setup -55.0 ps (2 endpoints, -59.0 ps in all) at
``u_tile5/u_store/g_vector[0].held[24]``'s scan input, from the port
``scan_in[47]``, hold +24.3 ps. On that path the port's buffer
``input273`` (``BUFx3``) drives 53.6 fF of wire straight to tile 5's scan
pin: 290.5 ps of wire delay and 884.3 ps of slew at the tile's first
cell. Sign-off passed the same layout because it judges slew at cell pins
by their Liberty limits, and the tile's views give its pins none. A
script on sign-off's SS parasitics and the tile's slow view (not part of
the flow) read the slew at each of the tiles' 808 input pins: 123 over
320 ps, up to 949.0 ps at ``u_tile5/scan_in[1]``; the scan inputs (port
``BUFx3`` or ``BUFx4``, about 200 um of M3 each), ``rx_tag`` bits to tiles
3 and 7 (``INVx4``, up to 155 um of M2) and ``rx_data`` bits (``BUFx16f``,
up to 199 um of M2).

The ``make clock-skew`` script on the same views (one thread, core 14):
SKEW FAIL at SS, core clock arrivals spread over 103.7 ps (limit 100):
each tile 533.3 to 617.4 ps (79.8 ps), the top's own registers 513.7 to
596.7 ps (83.0 ps). At FF the spread is 70.0 ps (top's own registers
329.5 to 371.5 ps, all 329.5 to 399.5 ps), within the limit.
``make slvt-share``'s script: tile 19.53%, top 26.55%, block 19.86%
(limit 32%).

5.4 The fifth round
-------------------

The fifth round (commit 70ddf59; ``flow/top/slew_driver.tcl`` with
``REPAIR_TILE_PIN_SLEW_PS=320``) reads the same 123 pins from sign-off's
extraction of the fourth round's GDS and, for each net, puts a
``BUFx12f`` in place of a weaker driving buffer (60 nets, the ports'
scan buffers), a repeater beside an inverter or gate (9), or keeps a
``BUFx16f`` (23), and routes every one of them on M5 and up in global
routing; with the nets of cells beside the changed ones, 549 nets. The
change to ``slew_driver.tcl`` acts only under that setting, so the
fourth round's stamp was carried to its new key by hand (old stamp
kept). The message ``69 cells added`` of this round counts the 9
repeaters and the 60 resized buffers. The 123 pins lie on 92 nets (some
nets feed two tiles). Its held routing of the 549 nets took 13.6
minutes with no violation; its checks named 39, 6, 3 and 1 markers
between a routed net and another at sessions 1, 3, 5 and 7, each
followed by a clean routing, and both checks of session 9 named none: 43
minutes for the round with its extraction and finish (commit 56bb478,
cores 0 to 7).

5.5 Sign-off and flat timing after the fifth round
-------------------------------------------------

``make flat-timing`` and the ``make clock-skew`` script on the fifth
round's top (``build/flat_r5``, one thread on core 14): flat timing
passes at SS (setup +17.3 ps, hold +17.7 ps; through the tile pins,
scan +182.8 ps setup, request to grant +304.7 ps setup and +51.7 ps
hold) and at FF (setup +213.7 ps, hold +5.3 ps inside the tiles). The
skew is 104.0 ps at SS (tiles 536.4 to 619.5 ps, the top's own 515.5 to
605.5 ps) and 70.5 ps at FF. The SLVT share is 26.54% at the top. The
tile-pin script on the whole sign-off's SS parasitics: 21 of 808 input
pins still over 320 ps, worst 528.1 ps at ``u_tile1/scan_in[1]`` (a
``BUFx4`` the round did not resize, since that pin read under 320 ps
before it, now over 199 um of M7), the rest on 200 to 250 um nets on M6
and M7 from ``BUFx12f`` and ``BUFx16f`` drivers, and ``rx_tag[1]`` from
an ``INVx4`` over 193 um of M4.

The top-signoff stage with ``--record`` on commit 56bb478 (69 minutes):
SIGNOFF FAIL, 27 checks passed, electrical failed: two pins over 320 ps
at every corner, ``wire3059/A`` (438.6 ps at SS) and
``scan_out_repeater_69_4/A`` (351.5 ps). Slack passes (setup +17.3 ps
at SS, hold +14.6 ps at SS and +7.1 ps at FF), as do clocks (port skew
30.6 ps), DRC, LVS, routing and IR drop (1.64%). Both nets,
``net5322`` and ``net5270``, are in the round's list of routed nets: the
third round had widened them on M7 and M8 and routed them on M5 and up,
and the fifth rerouted them as neighbours of resized buffers without the
rounds' rule that keeps such a net up, so they came back low. Commit
0bd6918 adds that rule to ``flow/top/slew_driver.tcl``; it changes the
fourth and fifth rounds' keys, so they run again, and has not run. The
run's figures were not copied to ``runs/signoff.csv``, which keeps the
fourth round's passing run. The fourth round's database, views, sign-off
folder and flat views were copied aside before the fifth round ran
(outside the build folder, not committed).

5.6 Stamps carried in this part
-------------------------------

Each carry below gave a stamp the key of a later commit whose change to
the stage's paths was only the one named (``git diff`` over those paths),
with the old stamp kept aside: the tile-signoff stamp from d0df2534 to
3642d05a (commit 33a10e4), to 74e5203d (56bb478) and to 9e8d33dd
(b1d5d3f), each for open rows of ``tb/pending`` alone; the fourth round's
stamp from 6b98368c to f816f500 (70ddf59), for the fifth round's code in
``flow/top/slew_driver.tcl``, which acts only under
``REPAIR_TILE_PIN_SLEW_PS``. The fourth and fifth rounds of commit 0bd6918
run again under their own keys (from 22:30 on cores 0 to 7). The fourth
(18 minutes) added the same repeater, kept 2 of its 34 rerouted nets to
M5 and up by the new rule, and was clean at session 3; the fifth was in
its repair when this was written.

5.7 The fourth and fifth rounds of commit 0bd6918
-------------------------------------------------

The fourth round ran again under its new key (18 minutes, the same
repeater as before, 2 of its 34 rerouted nets kept to M5 and up by the
new rule, clean at session 3). The fifth ran again from its repair on
the release clone at commit e978ccd (cores 0 to 7, 23:43 to 00:30, 46
minutes with its finish): the same 123 tile pins, 60 drivers resized to
``BUFx12f``, 9 repeaters, 23 nets only rerouted; with their neighbours
549 nets, 40 of them kept to M5 and up by the rule. Its held routing took
14.1 minutes with no violation; its checks named 44, 31, 6, 2 and 2
markers between a routed net and another at sessions 1, 3, 5, 7 and 10,
one routing (session 8) left 2 violations, and both checks of session 12
named none.

Sign-off's extraction and timing of the result (``top_repair_rc_6``,
the start of the sixth round): setup +17.3 ps at SS, no slew pin over
320 ps (the two pins that failed the earlier fifth round are gone), but
hold -21.0 ps at SS and -15.1 ps at FF at ``u_bus_centre/centre[66]``'s
scan input, the path of section 6.1 from the port ``scan_in[70]``. Its
capture register hangs on the far branch of the clock root net
``register_clock_root_net``, whose load on sign-off's SS parasitics went
from 32.6 fF after the fourth round to 38.8 fF: the round rerouted
``rx_tag[1]``, ``net243`` (a scan input), ``rx_tag[9]`` and ``net240``
on M5 and up, and they run beside the root's wire with 4.1, 3.8, 2.3
and 1.0 fF of coupling to it (1.1 fF from all nets of this kind
before). The round holds every net that it does not route as special
wires, so the router kept only the layer's minimum spacing from the
root net, whose rule asks twice that (``held_rule_spacing``). The far
branch's repeater took 61.8 ps at SS on that path, the near branch's
46.0 ps.

A script outside the flow on the same parasitics and the tile's slow
view read 24 of the tiles' 808 input pins over 320 ps (worst 514.9 ps at
``u_tile3/rb_rx_tag[3]``, an ``INVx4`` over 145 um of M6): 18 pins on 9
nets along the spine to tiles 3 and 7 (``rx_tag`` and
``rx_data`` bits, ``BUFx12f`` or ``BUFx16f`` drivers, 150 to 220 um of
M6), and 6 scan inputs from the ports at the south edge, 207 um of M7 up
a channel beside the south row. The channels beside the south row have no
site rows (``flow/top/channels.tcl`` keeps rows in the bays beside the
north row only), so no repeater can stand halfway on those six nets
without a change to the floorplan; the nine spine nets could take one
in the spine. No round for them has run.

5.8 The sixth round
-------------------

The sixth round (commit 25b922c: ``flow/route_repair.tcl`` with the third
round's settings and a delay buffer counted as 14 ps of hold; 00:31 to
00:53, cores 0 to 7) read the top's earliest register at 515.9 ps on
sign-off's SS parasitics and lifted the taps whose registers come before
525.9 ps, each by one ``BUFx4f`` in front of the tap:
``register_clock_tap_north_2`` (the scheduler's lane registers, 90
registers, 515.9 to 526.4 ps; hold from outside the tap 25.3 ps, launch
slack 110.5 ps) and ``register_clock_tap_north_1`` (the sampler's, 320
registers, 521.2 to 528.6 ps; launch slack 130.3 ps). The worst hold
into either tap from outside it at FF was on scan hops between the two
taps (25.3 and 29.6 ps on sign-off's parasitics after the fourth round),
which a lift of both leaves as it was. Its hold repair found one
endpoint, ``centre[66]``'s scan input, and put two hold buffers there.
With the nets of cells beside the four new cells it routed 69 nets (3.5
minutes, no violation); its checks named 2 and 1 markers between a
routed net and another at sessions 1 and 3, and both checks of session 5
named none.

5.9 Flat timing, skew and SLVT share after the sixth round
----------------------------------------------------------

``make flat-timing`` and the ``make clock-skew`` script on the sixth
round's top (``build/flat_r6`` of the release clone, one thread on core
14): flat timing passes at SS (setup +17.3 ps, hold +12.6 ps; inside the
tiles +33.3 ps and +28.2 ps; through the tile pins, request to grant
+302.4 ps setup and +54.4 ps hold) and at FF (setup +212.4 ps, hold +5.3
ps inside the tiles). The core clock's spread over the tiles and the
top is 92.4 ps at SS (SKEW PASS, limit 100): every tile 539.1 to 620.7
ps, the top's own registers 528.3 to 610.5 ps (82.2 ps); 72.0 ps at FF
(the top's 330.5 to 383.2 ps, all 330.5 to 402.5 ps). ``make
slvt-share``: tile 19.53%, top 26.54%, block 19.86% (limit 32%).

5.10 Whole sign-off of the sixth round's top
--------------------------------------------

The top-signoff stage with ``--record`` on commit 517e498 (cores 0 to 7,
00:53 to 02:01, 68 minutes, beside the ECO on cores 8 to 13): SIGNOFF
PASS, 28 checks passed (lock, frozen, antenna, rebuilt, faults and record
not applicable). This is the top of record.

=============================  ==========================  ==================
Figure                         Sixth round (of record)     Fourth round
=============================  ==========================  ==================
setup, SS                      +17.3 ps (top_beat[23])     +17.6 ps
hold, SS / TT / FF             +24.0 / +15.7 / +7.1 ps     +25.2 / +15.7 / +7.1
worst slew at a cell pin       307.1 ps (_234_/A2)         307.1 ps
clock slew, TT                 33.4 ps                     33.4 ps
port skew, SS                  33.5 ps (window 50.9)       25.4 ps
IR drop, VDD / VSS             1.50% / 1.64%               1.50% / 1.64%
power, TT workload             595.1 mW                    595.1 mW
signal nets, routing check     25,614, none open           25,601
placed cells (tiles aside)     24,817                      24,804
DRC, LVS                       pass (775 windows)          pass
=============================  ==========================  ==================

``centre[66]``'s scan input, which failed hold after the fifth round,
reads +30.0 ps at SS and +8.6 ps at FF. Its recorded figures went to
``runs/signoff.csv`` (the ECO revision's rows there are still those of
top run 17's ECO). The picture ``runs/inanga_voc_release2_layout.png``
is this database's final report image.

The top's views (``make block-views``' base rule; three OpenROAD
sessions, one a corner, four threads on cores 0 to 7, 02:02 to 02:08)
read this sign-off's parasitics at SS, TT and FF: no error, 407 pins
(405 signal pins, VDD and VSS) in the abstract and in each Liberty view,
outline 877.896 by 438.920 um, largest table value 1,287.3 ps at SS,
971.7 ps at TT and 806.8 ps at FF.

The tile-pin script on this sign-off's SS parasitics: 25 of the 808 pins
over 320 ps (514.9 ps at ``u_tile3/rb_rx_tag[3]``), the spine nets and
scan inputs of section 5.7 (7 scan inputs, 198 to 208 um of M7, and 18
pins on 9 spine nets).

6. The ECO on the preview
=========================

To learn before the ECO stage whether the ECO's rule-check sessions,
which had not finished on the top of record (section 5 of
``runs/top_route_11.rst``), end on a top with the mend, ``make top-eco``
(six threads, cores 8 to 13) ran on the preview's routed top. It is not a
level of record. The script added 113 cells, used 25 spare gates and
removed 67 cells of the base arbiter; it routed 292 nets in 15.5 minutes
and left the nets of 19 router violations for the sessions. The sessions'
rule checks found these markers between a net that the ECO routed and
another:

==========  =======  ===============================================
Session     Markers  Naming a routed net and another
==========  =======  ===============================================
2           81       58
4           71       50
6           52       27
9           59       13
11          26       6
13          42       0 (clean; the 42 name no routed net, or one alone)
==========  =======  ===============================================

The markers lay at the spine's centre (x 410 to 500 um, y 196 to 211 um),
mostly corner spacing on M2 and M3. The sessions took 2 hours 10 minutes,
of which 25 minutes were a pause: session 5 was stopped (SIGSTOP) while
another held routing ran on the same cores. That routing, a trial outside
the flow, kept the 3,973 routed nets whose wires lie near the pins of the
39 nets to route as regular nets, so that the router would hold them to
every rule; it rerouted them all, and its violations went from 1,134 to
280 and 262 over three passes, so it was ended and the flow's sessions
stay as they are.

After the sessions, the loop from request to grant on the flow's
extraction: setup 289.1 ps at SS before and 183.0 ps after, hold 78.7 ps
and 99.1 ps at FF; the design's worst hold on that extraction went from
+2.5 ps to -3.1 ps, at the scan input of the bus centre's register
``centre[66]``: -3.1 ps at SS and -0.7 ps at FF, every other hold
endpoint above +21 ps at SS and +5 ps at FF. The preview's base had no
repair round, which repairs hold to 12 ps on sign-off's parasitics. The
frozen tiles check passed.

6.1 Cause of the scan input's hold
----------------------------------

The path to ``centre[66]/SI`` starts at the port ``scan_in[70]``, whose
budget counts from a register of the west tap, and ends at a register of
the spine tap: launch and capture sit on the two branches of the clock
root net (``register_clock_root`` to the repeaters
``register_clock_1_0_repeater`` and ``register_clock_1_1_repeater``).
Timed with the ECO's flow's extraction (``flow/top/eco_loop.tcl``'s
settings, one corner a report) on the base and on the ECO's result, its
data path is the same to 0.1 ps, and the root net's load rose from 33.3
fF to 39.6 fF: 8.4 fF of it is coupling to ``tile_grant[3]``, which the
ECO routed for 75 um on M6 on the track next to the root net's M6 wire
(y 209.2 um, x 439 to 515 um). The far branch's repeater then sees 5.8
ps more wire delay and the near one 2.0 ps; the capturing register is
clocked 9.7 ps later and the launching one 4.1 ps later, so the hold
slack went from +2.5 ps to -3.1 ps at SS. The root net has the rule ``trunk_spacing``
(twice the spacing on M5 to M8), but the ECO holds every net that it does
not route as special wires of that net, and the router keeps only the
layer's minimum spacing from special wires, whatever the net's rule.

Commit 18093ff grows, before each detailed route of the ECO and its
sessions, every M5 to M8 wire shape of a held net with a rule by the
rule's spacing less the minimum, as another special shape of the same
net that goes with the held copies (``flow/top/eco_route_layers.tcl``;
593 shapes of 53 nets on the preview). The ECO's first route with it
took 23.2 min (18 violations left for the sessions) and changed the same
cells as before (113 added, 25 spares, 67 removed, 289 nets). Its
sessions 18 to 20 repeated one M2 short between ``u_bus_centre/_0011_``
and ``u_bus_centre/_0613_``, as the first round of release run 2 had
(section 5); the trial was stopped and went on from session 21 with the
rule of commit e396eb0, which routed 49 held nets around the short with
it.

The trial's database after its 26th session (a few nets still to route)
was timed as in the first trial: the root net's load is 33.5 fF (33.3
fF on the base), none of it from a grant wire, and the hold of
``centre[66]/SI`` is +2.4 ps at SS and +4.2 ps at FF (+2.5 ps at SS on
the base; -3.1 and -0.7 ps after the first trial). The trial's sessions
were still running when this record was written: the routings of
sessions 23 to 36 left 54, 19, 11, 9, 5, 5, 5, 7, 4, 4, 3, 3, 4 and 0
violations, and the rule check of session 37 named 64 markers between a
routed net and another (83 in all; corner spacing on M2 to M4 and
end-of-line on M3 and M4, x 435 to 498 um), where the first trial's
checks had named 58, 50, 27, 13, 6 and 0. The routings of sessions 38
to 43 then left 40, 50, 34, 40, 29 and 39 violations (11 to 17 minutes
each), nearly all Metal Spacing and shorts on M2 and M3 among the ECO's
own nets in the cluster of new arbiter cells at x 437 to 440 um, y 195
to 197 um (``eco_net_9``, ``eco_net_27`` to ``eco_net_30``,
``tile_request[2]``), several of them routed at twice the spacing on M2
and M3 after an earlier marker came back there (29 nets had taken that
rule by session 37) and 216 rule-check spots kept out. The trial was
ended at session 44, without converging, when the release run's ECO
needed its cores. Which of the grown shapes, the doubled spacing and
the kept-out spots keeps these sessions from ending is not established;
the first trial, with none of the grown shapes, ended at its 13th
session with the same cells.

6.2 The ECO on release run 2's top
----------------------------------

The ECO stage (``make top-eco`` through ``scripts/signoff_all.sh``, six
threads on cores 8 to 13) started at 18:53 on the fourth round's routed
top. It added 125 cells, used 25 spare gates and removed 71 cells of the
base arbiter, opened its room of new cells at (435.29, 184.68) to
(442.58, 199.26) um, grew 593 shapes of 65 held nets with a rule, and
routed 277 nets in 8.8 minutes with no violation (request to grant on
placement estimates 328.2 ps before, 251.1 ps after). Its sessions:

=========  ==============================================================
Session    Result
=========  ==============================================================
1 to 10    checks naming 58, 34, 32, 24 and 21 markers between an ECO
           net and another at sessions 1, 3, 5, 8, 10; routings in
           between clean but one (29 violations at session 6)
11 to 19   routing (7, 0), check (21, session 13), routings leaving
           114, 4, 11, 7 and 0 violations, check (40, session 19)
20, 21     routings leaving 106 and 15 violations
=========  ==============================================================

The routers' violations lie nearly all at x 430 to 440 um, y 190 to 200
um, on M2 and M3, Metal Spacing and shorts among the ECO's own nets and
``u_bus_centre/net3056``, ``net3136`` and ``tile_request[2]``: in and
beside the ECO's room, 7.3 by 14.6 um for the new cells. The second
preview trial failed the same way. Since the base is to change with the
fifth round, the ECO is to be redone on it; whether the room's density,
the grown shapes or the doubled spacing of returning nets keeps these
sessions from ending is not established.

6.3 Third trial on the preview
------------------------------

The sessions of the second trial and of the release run's ECO failed in
the ECO's room of new cells, on M2 and M3 beneath the spine's clock
trunks, whose grown M5 to M8 shapes (593) take the via positions above
the room. A third trial on the preview (not of record, cores 8 to 13,
from 20:47) grows only the shapes of 10 um or longer, the runs along
which a neighbour couples, and leaves short pieces and pads as they were:
67 shapes of 33 nets. It added the same cells (113, 25 spares, 67
removed) and routed 288 nets in 11.8 minutes with 18 violations left; its
checks named 62, 37, 37, 27, 20, 9 and 34 markers between an ECO net
and another at sessions 3, 5, 8, 14, 17, 20 and 27, so it had not
converged either when this was written. The change is not committed.

6.4 Fourth trial on the preview: the room's cells spread
--------------------------------------------------------

A script outside the flow counted cell area and signal pins in bins of 2
by 1.08 um around the ECO's room on the release run's ECO database after
its session 22: the 127 new cells stood in bins at x 434 to 440 um, y
194.9 to 198 um, filled to 97 to 103% with about 90 signal pins each,
against 25 to 46% and 10 to 16 pins in the spine beside them, while the
room below y 193.8 um was empty. Each new cell starts at the mean of the
pins that it connects to, held within the room, and those pins lie in
the spine above it, so every start point lay at the room's top edge and
the legalizer packed the cells there. The markers and router violations
of every unconverged trial lay in that clump. Commit 517e498 legalizes
the room's cells with 8 sites free on each side (``ECO_ROOM_PADDING``).

The fourth trial on the preview (the script of that commit with the
grown held shapes of commit 18093ff, cores 8 to 13, from 23:51; not a
level of record) added 94 cells, used 25 spare gates and removed 66
cells of the base arbiter (108 added once the hold buffers were in).
The densest bin then held 40% of cells and 36 pins, and the cells filled
y 189.5 to 197.8 um. Request to grant on placement estimates: 239.0 ps
before, 168.6 ps after. The first route took 9.4 minutes and left 9
violations (18 in the third trial); the checks of sessions 2, 6 and 9
named 68, 42 and 26 markers between an ECO net and another, nearly all
in the spine (x 410 to 500 um, y 200 to 210 um), few in the room, and
the routing of session 10 left 49 violations (16.2 minutes; 17 on M2 at
x 495 to 500 um in the spine, 13 on M3 at x 435 um, y 190 um in the
room, most on ``eco_net_20``). The trial was ended in session 11 when
the release run's ECO needed its cores.

7. The top's views on the preview
=================================

``scripts/block_views.tcl``, the script behind ``make block-views``, had
run only on a placed trial top. It ran on the preview's routed top
(``6_final.odb``) with the parasitics of the preview's sign-off
extraction at SS, TT and FF and the tile views that the preview's flow
read: three OpenROAD sessions, one a corner, two threads each on cores 8
to 13, about a minute each, beside the first round's sessions. Each wrote
its view with no error; the abstract (written in the SS session) is
877.896 by 438.920 um with 405 signal pins (149 on M4, 256 on M5) and
VDD and VSS on M9, and each Liberty view has the same 405 signal pins
and VDD and VSS. The largest value
in the timing tables is 1,086.8 ps at SS, 845.1 ps at TT and 705.5 ps at
FF, so each view carries its own corner's delays. The preview is not a
level of record, and these views are not handed off.

8. Not run
==========

The top's rounds of commit 0bd6918 (the fourth and fifth again, with
the rule that keeps rerouted upper-layer nets up) and a sign-off after
them have not run; nor a round that lifts the top's earliest clock
leaves for the flat skew, or one that puts repeaters on the longest
tile-pin nets. The ECO's sessions on the fourth round's top were ended
at session 22 unconverged; the ECO is to be redone on the final base
once its sessions end on the preview. The ECO revision's sign-off, its
views (``make block-views``' ECO rule) and ``make handoff`` have not run
on release run 2.
