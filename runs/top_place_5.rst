.. ===========================================================================
.. top_place_5.rst  Top run 10: empty channels, clock tree, routing
.. ===========================================================================

=====================================================
Top run 10: cells out of the channels, then the tree
=====================================================

Top runs 6 to 9 (``top_place_4.rst``) left 41,800 gcell edges of
global-route overflow at the top of the middle channel. This run keeps
every cell out of the three vertical channels and off the tiles before
the first legalization (``flow/top/channels.tcl``, sourced as
``PRE_DETAIL_PLACE_TCL``), on the committed 877.896 x 438.920 um outline
with the 40 um north margin. Synthesis, floorplan and global placement
are those of run 8; the views of the tile came from the placed tile until
the clock tree and from the routed tile of tile run 9 after it
(``TOP_TILE_INSERTION_PS`` = 302 183, the routed tile's mean register
arrival at SS and FF with the flow's extraction).

1. What the script does
=======================

==========================================  ==========================
Step                                        Result
==========================================  ==========================
cells on a tile or in a channel moved to    1,415 cells
the nearest free band (spine, margins)
unit regions removed                        9
channel rows and taps removed               4,159 rows, 8,318 taps
legalization (``detailed_placement``)       4 s, average move 0.1 um
==========================================  ==========================

The first two attempts in this run show why each step is there. With
the cells only moved to the channel ends and hard blockages over the
channels, legalization ran for more than 50 minutes: the stack showed it
in ``diamondSearch``, since the legalizer keeps a cell of no group out of
every region, and the moved cells landed in the AHB region of the north
margin and the centre region of the spine, 60 to 120 um from a legal
site. With the regions removed it took 4 s, but the taps under the
blockages failed the placement check (DPL-0033), so the channels now lose
their rows and taps instead of getting blockages.

2. Global routing
=================

The global router's congestion report on the legalized placement, with 20
rounds (the probe of ``top_place_4.rst``)::

   Layer   Resource   Demand   Usage (%)   Overflow
   M2       2666784   267819     10.04%       5615
   M3       3143885   215999      6.87%       2680
   M4       2472425   145585      5.89%       1011
   M5       2250939    85187      3.78%        423
   M6       1539012    33852      2.20%         64
   M7       1587516     2364      0.15%         15
   Total   13660561   750806      5.50%       9808

Overflow fell from 41,800 to 9,808 gcell edges. 98% of it lies on edges
of zero capacity over the tiles, in x 400 to 500 um and y 150 to 250 um:
the spine where it crosses the middle channel, beside the interface pins
of tiles 1, 2, 5 and 6, which all stand within 54 um of that crossing.
The nets named most often there are the broadcast bus ``rx_data``, the
east half's beat ``u_bus_centre/east_beat`` and ``tile_grant``. The
next step is to spread that crossing's load: the tiles' pins over a
longer stretch of their edges, or the centre's registers away from the
crossing.

3. After the clock tree
=======================

Placement parasitics, sign-off SDC, one corner and mode a session
(``flow/top/report_cts.tcl``):

=======  ======  ==============  =============
Mode     Corner  Setup WNS (ps)  Hold WNS (ps)
=======  ======  ==============  =============
func     SS      -36.7           +19.1
func     FF      +181.0          +9.8
shift    SS      +458.6          +19.1
shift    FF      +644.9          +10.0
=======  ======  ==============  =============

The func setup misses (TNS -984 ps) end at ``u_bus_centre/top_beat``,
the centre register that takes the OR of the tiles' transmit beats; they
were 0.8 ps positive in top run 4 with views of the placed tile, whose
output times were shorter than the routed tile's.
