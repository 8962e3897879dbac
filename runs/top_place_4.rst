.. ===========================================================================
.. top_place_4.rst  Top floorplan for routability
.. ===========================================================================

=================================================
Top runs 6 to 9: floorplan for global routing
=================================================

Top run 5 kept 62,962 gcell edges of global-route overflow with 11.6% of
the resources in use (``top_route_1.rst``). These runs looked for the
cause at global routing of the placed top, with the tile's views written
from its floorplan (pins, outline and blockages as in the routed tile),
before the clock tree. Each was routed by the flow's global router with
20 rounds to remove overflow (``-allow_congestion``, no layer adjustment),
which took about 20 minutes on four threads.

1. Runs
=======

The table below gives each run's change and its overflow.

=====  ==================================================  ========  =======
Run    Change                                              Die (um)  Overflow
=====  ==================================================  ========  =======
5      (first routing, stock global route)                 820 x 410   62,962
6      tile pins on every fifth M5 track, OR stages of     820 x 410   88,220
       the result bus kept and placed at their columns
7      north and south margins of 20 um, core registers,   856 x 428   51,762
       scheduler and sampler in the north margin
8      north margin 40 um, south margin 11 um              878 x 439   41,800
9      north margin 55 um, south margin 11 um              908 x 454   36,693
=====  ==================================================  ========  =======

Run 6 used no layer adjustment, where run 5 used the platform's, so the
two are not strictly comparable.

2. Diagnosis
============

In run 6 nearly all overflow lay inside the tiles, on gcell edges of zero
capacity, around the middle channel. Left to the placer, the core
registers, the scheduler and the sampler (about 6,300 cells) filled the
spine and the vertical channels, and 852 nets crossed one vertical cut
beside the centre (370 at 300 um, 720 at 380 um), against about 280 that
the plan counted. The ABC mapping had also merged the bus OR tree into OR4
and OR5 gates mixing tiles from both ends of the die, which the top's own
synthesis script now prevents by keeping the column and half beats.

With the units in the north margin (runs 7 to 9) only 375 nets cross the
north tile row, yet the overflow stayed at the top of the middle channel
(x 400 to 500 um, y 350 to 400 um). Port buffers of the AHB pins and
repair buffers of the north units were placed in the top of the 10 um
channel, up to 48 um below their pins, and their nets could leave the
channel only at its mouth. A taller north margin lowered the overflow only
a little (41,800 at 40 um, 36,693 at 55 um), so the channel mouth is the
cause.

Keeping cells out of the channels failed twice in global placement: soft
and hard blockages over the channels left every unit region with no free
area (GPL-0302, then GPL-0304), and removing the channels' rows and taps
(4,131 rows, 8,262 taps) let global placement run but detailed placement
had not finished after two hours and was stopped. Neither is in the flow.

3. Next
=======

The committed floorplan is run 8's (north margin 40 um, south 11 um, die
877.896 x 438.920 um). The next step keeps the channel mouth free, by a
region for the AHB port buffers and the north units' repair buffers in
the north margin or by cutting the channel rows with a legalizer window
small enough to finish, and is judged at global routing. The top was not
taken through its clock tree or routing in this landing.
