.. ===========================================================================
.. implementation.rst  Floorplan, clocks, power, budgets, test and integration
.. ===========================================================================

=============================
Inanga-VOC implementation
=============================

Inanga-VOC is built in ASAP7 as two hardened levels. The tile ``voc_tile``
holds 13 SRAMs and about 23,000 cells and is placed eight times. The top
``inanga_voc`` holds the result bus centre, the scheduler, the sampler, the
frame buffer, the PCM unfolder and the AHB-Lite slave in about 16,500 cells
of its own. In all the block has about 200,000 placed cells and 104 SRAMs.
Its function is specified in *Inanga-VOC vocoder block* and its ports and
registers in *Inanga-VOC interface*. The sizes below are the plan's
estimates. Cell counts, areas, slack and drop as built are recorded with
the runs that produced them.

1. Tile floorplan
=================

1.1 Outline
-----------

The tile's SRAM area follows from the kit's macro sizes, as the table below
gives.

===========  ===================  ===============  =====  ===========
Store        Macro                Size (um)        Count  Area (um2)
===========  ===================  ===============  =====  ===========
weights      fakeram_256x128      16.72 x 84.00    6       8,426.9
vectors      fakeram_256x64       16.72 x 42.00    6       4,213.4
fold ring    fakeram7_256x32       8.36 x 42.00    1         351.1
total                                              13     12,991.4
===========  ===================  ===============  =====  ===========

The plan's standard-cell area is about 4,000 um2: 5,200 scan flops at
0.3645 um2 (1,895 um2) and about 18,000 other cells. Utilization is
counted as SRAM and standard-cell area over the core area. The core is
inset from the outline by 0.432 um at the west and east edges and 0.54 um
at the south and north edges (eight sites and two rows). At
the starting utilization of 56% the tile needs

.. code-block:: text

   core area = (12,991 + 4,000) / 0.56          = 30,341 um2
   (W - 0.864) (H - 1.080) = 30,341,  W = H + 3  ->  H = 173.7 um

The outline is rounded to the kit's grids. The height is a multiple of
8.64 um, the least common multiple of the row height (0.27 um) and the M6
pitch (0.064 um). The width is a multiple of 0.432 um, the least common
multiple of the site width (0.054 um) and the M5 pitch (0.048 um), and is
the first such value at or above H + 3 um:

.. code-block:: text

   H = 172.8   um   (640 rows, 2,700 M6 pitches)
   W = 175.824 um   (407 x 0.432 um, H + 3.024 um)
   core = 174.96 x 171.72 um = 30,044 um2
   utilization = 16,991 / 30,044 = 56.6% with 4,000 um2 of cells

The outline is set from the first synthesis's cell area by the same rule,
with the height at the multiple of 8.64 um nearest the exact root. One
step of 8.64 um moves utilization by about five points, so the starting
utilization lands near 56% rather than on it. The CI floorplan check
holds the placed tile to the outline.

The first synthesis gave far more cell area than the plan: 7,423 um2, and
7,987 um2 with scan flops (tile run 1). With that area the same rule gives
the outline in use:

.. code-block:: text

   core area = (12,991 + 7,987) / 0.56          = 37,461 um2
   H = 193.320 um   (716 rows)
   W = 196.128 um   (454 x 0.432 um, H + 2.808 um)
   utilization at the start = 56.2% (measured on the floorplan)

The height here is the multiple of the row height nearest the root, and the
width the multiple of 0.432 um nearest H + 3 um, because the 8.64 um step
would have moved utilization too far. The plan's figures above are kept to
show the derivation at the planned size.

1.2 Macro placement
-------------------

The SRAMs stand upright in five columns of 16.72 um, with their pins on
the left edge on M4, so each is placed R0 or MY and its pins face a logic
channel. The columns hang from the north edge of the core, with a halo of
2 um. They are given from west to east in the table below.

======  ===================================  ===========  ==============
Column  Contents                             Orientation  Pins face
======  ===================================  ===========  ==============
A       two weight SRAMs, flush with the     MY           channel W
        west edge
B       two weight SRAMs                     R0           channel W
C       two weight SRAMs, back to back       MY           central channel
        with B
D       four hidden-buffer SRAMs             R0           central channel
E       ``s0``, ``s1`` and the fold ring     R0           channel E
        lowest, flush with the east edge
======  ===================================  ===========  ==============

The width is shared out as follows:

.. code-block:: text

   5 columns x 16.72 um          =  83.600 um
   channel W                     =  18.144 um
   channel E                     =  13.068 um
   central channel               =  60.148 um
   core width                    = 174.960 um

Columns A to D are 168 um tall. Column E is 126 um tall, so the
south-east corner below it is free for the bus interface, next to the
interface pins and the ring. The MAC array, the accumulator banks and the
post-processor sit in the central channel. Every SRAM output is registered
beside its macro (section 5.2). A strip 4 um wide along each pin edge is
held to 40% placement density, so that hold buffers for the SRAM inputs
find room there. The rows under the weight columns are kept free of cells
by a soft blockage, because they are the only M1 to M4 path between
channel W and the central channel. M5 and M6 pass over the SRAMs, which
block M1 to M4.

1.3 Pins
--------

All of the tile's ports (about 200) sit on M5 along the south edge, from
2 um west of the south-east corner, on every fifth M5 track and clear of
the M5 supply straps, which spreads them over 51 um. Two tiles face each
other across the spine with their pins at the same x, so on every second
track (21 um) the top had 400 pins to reach in a 21 by 10 um box. In the top these corners face the die centre
(section 2.2). The kit's M5 tracks lie at 0.012 um plus a whole number of
pitches, and the width is a whole number of M5 pitches, so a copy
mirrored about the y axis (MY or R180) has its pins on the top's tracks
when its origin lies half a pitch (0.024 um) off the M5 grid. The height
is a whole number of rows and of M6 pitches, so both rows of tiles keep
their north and south edges on the top's row and M6 grids.

2. Top floorplan
================

2.1 Outline
-----------

The top places the tiles in two rows of four, with 10 um channels between
them and 11 um margins at the die edges. Its outline is

.. code-block:: text

   width  = 4 W + 3 x 10 + 2 x 11 = 4 W + 52
   height = 2 H + 1 x 10 + 2 x 11 = 2 H + 32

and a 2:1 outline needs 4 W + 52 = 4 H + 64, which is W = H + 3 um. At the
planned H = 172.8 um the top would be 755.2 by 377.6 um. With the tile in
use (196.128 by 193.320 um) it is 836.424 by 418.592 um (0.3501 mm2,
1.998:1), with channels of 9.984 um and a spine of 9.952 um (top run 1). The tile is
0.024 um wider than H + 3 um, and the west and east margins take up the
0.096 um that this adds over four tiles, so the top stays 2:1. Tile
origins are snapped to the top's grids (section 1.3). Snapping moves an
edge by less than one pitch and is always done towards the narrower
channel, so no channel exceeds 10 um. The placed coordinates are in the
run records.

2.2 Tile placement
------------------

The horizontal channel between the rows is the spine. Every tile is
oriented so that its interface corner faces the die centre, as the table
below gives.

=====  =====  ========  ===========  =====================
Tile   Row    Column    Orientation  Interface corner
=====  =====  ========  ===========  =====================
t0     north  0 (west)  R0           south-east
t1     north  1         R0           south-east
t2     north  2         MY           south-west
t3     north  3 (east)  MY           south-west
t4     south  0 (west)  MX           north-east
t5     south  1         MX           north-east
t6     south  2         R180         north-west
t7     south  3 (east)  R180         north-west
=====  =====  ========  ===========  =====================

The farthest interface corners are those of t0, t3, t4 and t7. From the
die centre (377.6, 188.8) to the corner of t0 at about (186.8, 193.8)
is 190.8 + 5.0 = 195.8 um of Manhattan distance, which is the longest
request or grant wire. The corners of t1, t2, t5 and t6 lie about 10 um
from the centre.

2.3 Spine and centre
--------------------

The arbiter, the centre (broadcast) register and the top's transmit
register sit at the middle of the spine, where the middle vertical channel
crosses it. The free rows beside the arbiter hold spare cells and room for
at least the 150 cells that the ECO may add (section 7).

The beats of the two tiles of a column pair are ORed in the spine at their
column, and the pairs are ORed towards the centre. Synthesis keeps the
column and half beats as nets (``flow/top/synth.tcl``), because ABC
otherwise merges the tree into OR4 and OR5 gates that mix tiles from both
ends of the die. ``flow/top/regions.tcl`` finds each column's OR2 gates
as those that read the transmit pins of that column's two tiles alone,
and places them in a region between the two pin rows. West of the centre the
spine carries the combined beat towards the centre and the broadcast beat
back (85 wires each: valid, 20-bit tag, 64-bit data), the request, grant,
level and busy lines of the four western tiles (28), the feature words
from the frame buffer to the top's transmit register, and the reset. This
is about 280 horizontal wires on about 440 usable M2, M4 and M6 tracks.
Scheduler control travels as bus beats for this reason, and each tile has
only ``ctl_id`` and ``sts_busy`` besides the bus.

2.4 Top units and ports
-----------------------

Each port group sits on one edge, as the table below gives.

===========================  ======  ====  ====================================
Group                        Edge    Pins  Placement
===========================  ======  ====  ====================================
``ahb_*``, ``hclk``,         north   108   middle channel, with the AHB-Lite
``hresetn``                                slave and its crossing at its north
                                           end
``feat_*``                   west    131   about the spine, with the feature
                                           port registers in the west margin
                                           and the frame buffer at the west
                                           end of the spine
``pcm_*``                    east    18    about the spine, with the PCM
                                           unfolder at the east end of the
                                           spine
``clk``, ``rst_n``           south   2     middle channel
``scan_*``                   south   146   72 inputs, 72 outputs, ``scan_en``
                                           and ``scan_mode``
===========================  ======  ====  ====================================

The registers of ``feat_*`` and ``pcm_*`` stand within 30 um of their pins.

2.5 Channels and repeater bays
------------------------------

The three 10 um vertical channels carry only wires above and below the
spine, so their rows and taps are removed before the first legalization.
Halfway up each channel beside the north tile row, 16 um of rows and their
taps stay as a repeater bay (59 rows of 7.8 um). The bays take the
repeaters of section 2.6 and the repair buffers that legalization moves
there. Every placed cell must lie within the kit's tap distance, which the
early sign-off run checks on the placed database.

2.6 Long nets
-------------

Over a tile the top routes on M7 alone and has no site, so a net between
the spine and a margin crosses a tile row (189 um) in one stage. In the
sign-off extraction of top run 16 such a wire carried 2.8 kOhm and 56 fF,
about twice the capacitance of the flow's M7 estimate, and its end saw
365 to 423 ps of slew at SS. Every setup miss of that run (51 endpoints,
all from the broadcast register to the sampler) and most of its 33 slew
misses lay on such nets between the spine and the north margin; no miss
lay on a net crossing the south row, where the crossings are scan ports
and tile pins.

Each net whose pins lie on both sides of the middle of the north tile row
therefore gets one BUFx12f repeater (``flow/top/bays.tcl``, sourced
before the first legalization), which drives the pins on the far side
from the net's driver. The repeater goes to the bay that adds the least
horizontal wire, among the three channel bays and the west and east
margins at the same height, with at most 120 repeaters a bay and at most
40 nets reaching a bay along the spine from one side. A net that a bay
would lengthen by more than 150 um stays over its tile. Nets with the
most to lose by a detour choose first. The side limit keeps the spine
beside the centre, whose horizontal tracks the OR tree and the broadcast
fill, from overflowing at the mouth of the middle channel (25 gcell edges
without it). In top run 17, 140 of the 313 nets that cross the north row
got a repeater; the trials are in the run's record.
The repeaters are held (dont_touch) once placed, so that repair can
neither remove nor resize them.

The stock layer assignment picks the layer with the fewest vias, which put
the margin nets on M3 (36 ohm/um against 12.5 on M7): in top run 15 a
198 um net took 7.2 kOhm, and its end saw 695 ps of slew. The top's global
route assigns layers by resistance for the tenth of the nets with the
least slack (``ENABLE_RESISTANCE_AWARE`` and ``-critical_nets_percentage
10`` in the top's flow settings).

2.7 Sampler input stage
-----------------------

The sampler stands in the north margin, a tile row away from the broadcast
register in the spine. Its first stage registers the broadcast beat's bits
with no logic in front, and the beat decode and the noise hash run from
those registers in the second stage. Before this change the decode and the
hash came after the crossing and gave the 51 setup misses of top run 16
(-49.1 ps). The port trace of every bench run is identical to that of the
frozen RTL (``make trace-compare``).

3. Clocks
=========

3.1 Clock tree
--------------

``clk`` enters on the south edge at the middle channel and runs north to
the spine centre. From there the tree serves the tiles' clock pins and
the top's own registers. The feature and PCM port registers stand about
700 um apart at the two ends of the spine. Both lie about 350 um from the
centre, so the tree reaches them along equal paths. ``hclk`` enters on
the north edge at the middle channel and serves only the AHB-Lite slave
and the ``hclk`` side of the crossing.

3.2 Skew
--------

The core clock skew across all tiles and the top is at most 100 ps. Each
tile's own tree is fixed when the tile is hardened, and its insertion
delay is taken from its Liberty views. The top's tree delivers the clock
to each tile's clock pin earlier than to the top's registers by that
insertion delay. Sign-off counts the top's own registers. The skew
between tile and top registers is checked by the project's flat timing
script.

The registers on ``feat_*`` and ``pcm_*`` paths must be clocked within
sign-off's window of the mean clock arrival at the port registers, at
every corner. Port budgets count from that mean arrival (section 5.5).

3.3 SRAM clock pins
-------------------

Every SRAM input needs about 50 ps of hold at every corner. The SRAM clock
pins are taken off the clock net before the tree is built and joined to
the register tree afterwards, at a point that clocks them ahead of the
registers that drive them. This saves hold buffers on every input of
every macro. The SRAM outputs go only to the registers beside each macro
(section 5.2), and those keep their hold margin because the clock to
output is at least 218 ps.

3.4 Clock gates
---------------

Every clock gate is an ICGx1 cell behind the clock-gate wrapper. Its test
enable is ``scan_en``, so every gate is open during shift. The wrapper
also opens the gate while its domain's reset is asserted, so that a
synchronous reset reaches every register behind it from any start state.

3.5 Tile tree
-------------

The tile's tree is built by the flow's tree builder with BUFx12f (LVT)
buffers and clock wires estimated on M5, around three steps of the
project's own (``flow/tile/cts_pre.tcl``, ``flow/tile/post_cts.tcl``).
The 42 clock gates are swapped from RVT to LVT first, because an RVT gate
slows by 2.4 times from FF to SS against 1.8 times for the tree, which
would move the gated registers against the ungated ones between corners.
The 13 SRAM clock pins are taken off the net, and the builder makes the
register tree. Afterwards each SRAM, and each group of at most 20 port
registers gathered by location, gets a branch of its own from the tree pin
whose arrival suits it. Every input of the tile has a minimum delay of 0
from the mean register arrival, so the input registers hang on short
chains of RVT buffers, which scale more than the tree does: they sit about
30 ps ahead of the mean at SS and about 20 ps ahead at FF. Output
registers sit at the mean, SRAMs about 40 ps ahead of it. The branches
are measured at both corners after each move, and the figures are written
to ``4_clock_branches.txt`` among the tile's reports.

3.6 Top tree
------------

At the top the eight tile clock pins are taken off the net and driven by a
symmetric trunk from the middle channel, a repeater and a buffer for
each half and one buffer for each tile column, so that they arrive within
about 1 ps of each other. The trunks' nets are routed at twice the
minimum spacing, as the builder's own root nets are, because coupling to
the spine's signal wires clocked the east tiles 20 to 29 ps after the
west ones in top run 15. The width stays at the minimum, since the width table of
M4 to M7 allows no width between one and three tracks. The top's registers hang on a second trunk with taps along the
spine, below which the builder grows local trees. The root of that trunk
is delayed until the top's registers sit the tile's insertion delay (the
mean arrival at the tile's registers from its clock pin, set in the top's
flow settings at each corner) after the tile pins. ``hclk`` has a tree of
its own.

4. Power
========

4.1 Grid
--------

The tile has its supply pins on M6 straps and routes signals on M1 to M6.
Its grid runs M1 and M2 rails in the rows, M5 straps over the SRAM columns
that join the macros' M4 supply rails, and M6 straps that carry the pins.
The top routes signals up to M7. Its grid runs on M7, M8 and M9, joins
the tiles' M6 straps from M7, and reaches the rows of the top's own cells
in the channels and margins. Its straps are given in the table below
(one VDD and one VSS strap each pitch).

=====  ============  ===========  ===============================
Layer  Width (um)    Pitch (um)   Joins
=====  ============  ===========  ===============================
M7     0.544         5.4          tile M6 straps, top M5/M6 straps
M8     1.8           6.0          M7, M9
M9     1.8           6.0          bump pads (source points)
=====  ============  ===========  ===============================

M8 and M9 carry no signal, so their width and pitch cost no routing; the
deck allows straps up to 2 um wide (M8.W.5, M9.W.5) with 1 um between
wide edges. Sign-off reports a tile's worst drop at one node of its
supply straps near the tile's centre, and the M6 to M7 cuts over the
tiles, set by the M7 pitch, carry each tile's current into the top's
grid. In top run 13 (M8 and M9 at 1.6 um every 10 um) the worst VDD node,
at the centre of u_tile7, lay 25 um from the nearest VDD bump, and the
largest currents around it ran along the M8 straps away from that bump's
M9 strap, so top run 15 runs M8 and M9 at 1.8 um every 6 um.

The core grid's M5 and M6 straps stop at a halo around each tile: 1 um
east and west (the rows stop 1.08 um short) and 0.5 um north and south
(the rows stop 0.54 um short). With 1 um on all sides (up to top run 13)
the rails of the rows next to a tile's north or south edge met no M5 strap
and were fed only along their length from the channels (VSS 3.38% in the
spine's top row).

4.2 Pads and sources
--------------------

The block is fed at bump pads 16 um wide. The pads of each rail (VDD and
VSS) stand 50 um apart, so the 836.4 by 418.6 um outline holds about 136
pads a rail (17 by 8). Every M9 strap that passes under a pad takes a
source point there. A single source point a pad would carry the pad's
whole current through one via stack, and the thin M9 would then dominate
the drop.

4.3 IR-drop budget
------------------

The static IR-drop limit of 3% a rail is shared between the levels, since
their drops add, as the table below gives. The millivolts are at the
typical corner's 0.7 V.

=========  =====  ======
Level      Share  Drop
=========  =====  ======
tile       1%      7 mV
top        2%     14 mV
total      3%     21 mV
=========  =====  ======

4.4 Power estimate
------------------

The plan's power estimate is given in the table below. The SRAM figures
are the specification's, and the logic figures are estimates until the
workload's activity gives the measured power.

=======================  ================================  ========
Part                     Basis                             Power
=======================  ================================  ========
weight SRAMs, a tile     6 x 2.4 mW                        14.4 mW
vector SRAMs, a tile     6 x 1.6 mW                         9.6 mW
fold ring, a tile        1 x 0.9 mW                         0.9 mW
logic, a tile            estimate                          about 20 mW
tile                                                       about 45 mW
eight tiles                                                about 360 mW
top logic                estimate                          about 40 mW
block                                                      about 400 mW
=======================  ================================  ========

Over 0.2852 mm2 this is about 1.4 W/mm2, and about 0.57 A a rail at
0.7 V, or about 5.4 mA a pad.

5. Timing budgets
=================

5.1 Corners and margins
-----------------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with
extracted parasitics. The margins are given in the table below.

=======================================  ==========================
Margin                                   Value
=======================================  ==========================
``clk`` period                           1017.25 ps (983.04 MHz)
``hclk`` period                          2500 ps (400 MHz)
scan shift period, both clocks           10 ns
uncertainty, setup and hold              30 ps, 8 ps
derate on cells and nets                 5%, early and late
derate on SRAMs (typical view only)      10%
=======================================  ==========================

The SRAMs have a typical view only, so every slack through an SRAM is an
estimate.

5.2 SRAM paths
--------------

The SRAM clock to output is 218 ps typical, 240 ps with its derate. Every
SRAM output is registered beside its macro, and no logic stands between
the macro and that register. The address, data and enable registers that
drive an SRAM stand in the logic channel that its pins face.

5.3 Datapath
------------

An 8x8 multiply fills one pipeline stage, and the 25-bit accumulate fills
the next. The post-processor has six stages, as *Inanga-VOC vocoder
block*, section 4.5, gives.

5.4 Request to grant loop
-------------------------

A grant is registered at the tile one cycle after its request. The path
runs from the request register in a tile, over up to 196 um of wire to the
arbiter, through the arbiter, and back over the same distance to the grant
register in a tile. Because the arbiter rotates its priority, every
request reaches every grant, so the loop has 64 request-to-grant pairs.
The base revision must keep, on every pair, a setup slack at SS of the
ECO arbiter's extra delay plus 30 ps, as the table below gives.

===============================  ========================================
Item                             Value
===============================  ========================================
period                           1017.25 ps
setup uncertainty                30 ps
reserve                          ECO arbiter's extra delay + 30 ps
left for the loop                987.25 ps - reserve, including clock to
                                 output, two wires, arbiter and setup
===============================  ========================================

The ECO arbiter's extra delay is measured by synthesizing the ECO's
arbiter before the base top is placed, and the measured figure is
recorded in the run records. The flow holds the reserve with a tighter
flow-only constraint on all 64 pairs, kept out of the sign-off
constraints.

The top registers each tile's ``rb_level`` beside the arbiter in both
revisions. The base revision uses these registers only for ``HWM``, and
the ECO adds paths from them through a compare to the grants. The flow
holds the path from each tile's ``rb_level`` to these registers to the
tile's share of the loop and one wire leg, so that the registers stay
beside the arbiter and the ECO's added paths remain short.

5.5 Port budgets
----------------

Every input is driven by BUFx4_ASAP7_75t_R. The port budgets, counted from
the mean clock arrival at the port registers, are given in the table
below. The inside budget is the period less the outside delay and the
setup uncertainty.

===========  ======  =========  =========  =======  ==============
Group        Clock   Outside    Inside     Load     Mode
===========  ======  =========  =========  =======  ==============
``feat_*``   clk     550 ps     437 ps     20 fF    func
``pcm_*``    clk     400 ps     587 ps     5 fF     func
``ahb_*``    hclk    1100 ps    1370 ps    10 fF    func
``scan_*``   both    5000 ps    4970 ps    10 fF    shift
===========  ======  =========  =========  =======  ==============

The same budget holds in both directions. The ``feat_*`` and ``pcm_*``
registers stand within 30 um of their pins, so that the inside budget is
spent in the input or output buffer and the register.

5.6 Crossings
-------------

Every path between ``clk`` and ``hclk`` runs through the crossing of
*Inanga-VOC vocoder block*, section 7.3, and is bounded by a maximum
delay of 1.0 ns. ``rst_n`` and ``hresetn`` reach the far domain only
through synchronizers.

5.7 Threshold voltages
----------------------

At most 32% of the cells are SLVT, in each level and in the block as a
whole.

6. Test
=======

6.1 Scan chains
---------------

Each chain holds the flops of one clock domain, so no chain needs a
lockup latch. The chains are given in the table below.

==========  ================  =====  ====================  ===========
Level       Chains            Clock  Length                Top ports
==========  ================  =====  ====================  ===========
tile *t*    8                 clk    at most 1,000 flops   8 *t* to
                                                           8 *t* + 7
top         7                 clk    at most 1,000 flops   64 to 70
top         1                 hclk   at most 1,000 flops   71
==========  ================  =====  ====================  ===========

The 72 chain inputs and 72 outputs, ``scan_en`` and ``scan_mode`` lie on
the south edge, and chain numbers are those of *Inanga-VOC interface*,
section 1.1. Eight chains a tile hold up to 8,000 flops, against the
5,186 flops of the accumulator banks, SRAM output registers, output FIFO
and port registers alone.

Scan flops are swapped in after the floorplan and the chains are stitched
by location after global placement, both by the project's own scripts.
ASAP7's scan flop has an inverted output only, so data inverts at each
stage, and a chain of odd length ends in an inverter so that every chain
passes data unchanged. No chain ends on the first stage of a
synchronizer.

6.2 Scan mode
-------------

``scan_mode`` is constant in each mode: 0 in ``func`` and 1 in ``shift``.
While it is high the resets are held inactive, so the reset logic cannot
disturb shifting, and the SRAM wrappers hold ``ce_in`` low, so scan
leaves the stores unchanged. Clock gates are open while ``scan_en`` is
high (section 3.4). Both clocks shift at 10 ns.

7. Functional ECO
=================

The ECO adds the level priority of *Inanga-VOC vocoder block*, section
5.4, to the arbiter in the top. The arbiter takes the level from the top's
registers of ``rb_level`` (section 5.4), so the level is one cycle old,
and a grant still follows its request by one cycle. All else stays as in
the base revision.

The ECO is held to the limits below.

=================================  =========================================
Limit                              Provision in the base revision
=================================  =========================================
tile databases frozen              the tile is unchanged, and all eight
                                   copies keep their GDS, abstract and
                                   views
top clock tree frozen              new flops join existing clock leaves
                                   beside the arbiter
at most 150 top cells added or     free rows and spare cells beside the
moved                              arbiter
new flops on existing scan chains  the top's chain that passes the arbiter
                                   takes them
loop stays at one cycle            the slack reserve of section 5.4, on all
                                   64 pairs, and ``rb_level`` registered
                                   beside the arbiter
=================================  =========================================

The ECO is a script on the routed base database. The frozen RTL and
scripts stay as they are, so the base database can be rebuilt, and the
RTL change is a patch applied to a copy. The patched database is proven
equivalent to the changed RTL and signed off again with the same limits,
a frozen table and its own targets.

8. Integration notes
====================

8.1 Views
---------

Both revisions are delivered with the views in the table below.

=============  =============================================================
View           Contents
=============  =============================================================
GDS            the top with all eight tiles
LEF            abstracts of ``inanga_voc`` and ``voc_tile``
Liberty        each corner, each written in a session of its own
netlist        gate-level Verilog of the top and the tile
SPEF           each corner
SDC            ``func`` and ``shift``
=============  =============================================================

8.2 Clocks and resets
---------------------

``clk`` is 983.04 MHz, 40 times the 24.576 MHz audio master, and is
generated outside the block. ``hclk`` is the 400 MHz fabric clock,
asynchronous to ``clk``. In ``shift`` both run at 10 ns. ``clk`` and
``rst_n`` enter on the south edge at the middle channel, ``hclk`` and
``hresetn`` on the north edge at the middle channel.

``rst_n`` may be asserted and released at any time. ``hresetn`` must be
released on an ``hclk`` edge. Both clocks must run while either reset is
asserted. What each reset does alone, and its minimum length, are given
in *Inanga-VOC vocoder block*, section 7.2.

8.3 Ports
---------

The port names, edges and functions are given in *Inanga-VOC interface*,
section 1.1. The budgets, drivers and loads are those of section 5.5.
The feature budget leaves 550 ps outside the block for the far NPU, and
the PCM budget 400 ps for the adjacent audio DSP.

8.4 Supplies
------------

The block has one supply, VDD and VSS, and is fed only at its own bump
pads (section 4.2), 16 um wide and 50 um apart for each rail. The chip's
bump plan must place a pad of each rail at every position of the block's
grid. The block's 3% drop is counted from the pads. The drop in the
package and the chip's bumps is outside it.
