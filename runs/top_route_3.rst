.. ===========================================================================
.. top_route_3.rst  Top runs 12 and 13: M7 in global routing, port buffers
.. ===========================================================================

=============================================================
Top runs 12 and 13: M7 over the tiles, port buffers, grid
=============================================================

Top run 11 (``top_route_2.rst``) routed clean only with signals on M8, and
routed to M7 the same database kept 22,341 gcell edges of global-route
overflow. These runs take the top back to M7 and act on the other misses
of run 11's sign-off, each from its figure. Both start from synthesis,
with the tile views written from the tile of tile run 11 after its repair
stage (``tile_route_3.rst``, section 6), eight threads on cores 0 to 7.

1. Why M7 overflowed
====================

The global router's resource table for the same database, with M7 and with
M8 as its top layer::

   Top layer   M7 original   M7 derated   M7 demand   Overflow
   M7          2,350,091     1,587,516        3,898     22,341
   M8          5,309,531     3,795,216       82,394          0

With M7 on top the router keeps less than half of M7's tracks, and the
ones it drops lie over the tiles: the congestion report's overflow was on
edges of capacity 0 over the tiles beside the spine, and M7 carried
almost nothing. The lower layers of the 10 um spine cannot take the
north margin's traffic alone. A probe with M8 in the stack at no capacity
(``set_global_routing_layer_adjustment M8 1.0``) on the same database::

   Layer   Resource   Demand   Usage   Overflow
   M2       2666609   257157   9.64%          0
   M3       3143885   167164   5.32%          0
   M4       2472425   138842   5.62%          0
   M5       2250939    43190   1.92%          0
   M6       1539012    37252   2.42%          0
   M7       3795216    76889   2.03%          0
   M8             0        0   0.00%          0

No overflow and no M8 demand, so the tiles' pins need not move. Global
routing now runs that way (``flow/top/layer_rc.tcl``), and detailed routing
is held to M2 to M7 (``flow/top/route_layers.tcl`` and the router's own
layer arguments in ``flow/top/config.mk``).

2. The other changes
====================

==========================  ==========================  ===========================
Miss in run 11's sign-off   Cause                       Change
==========================  ==========================  ===========================
165 slew pins at SS, worst  port buffers pulled to      ``port_buffers.tcl`` puts
675 ps at scan input        their loads by global       each port buffer back at
buffers                     placement, 200 um from      its port after global
                            their ports                 placement; repair buffers
                                                        the wire behind it
port skew of                alone on a south tap fed    the synchronizer joins the
u_sync_rst_n/stage1, 52.9   200 um down the middle      centre's region in the
to 58.7 ps                  channel                     spine
static drop 3.75% VDD,      each tile's current drawn   M7 straps at 5.4 um, M8
3.54% VSS                   at one node of its M6       at 10 um (from 10.8 and
                            straps                      20 um)
setup -100.5 ps into        frame buffer, scheduler in  run 12: scheduler at the
top_beat                    the north margin, centre;   west end of the spine;
                            last wire 182 ps at 551 ps  run 13: repair aims 30%
                            of slew                     under the slew limit
==========================  ==========================  ===========================

The tile views come from the repaired tile, whose mean register arrival is
297.9 ps at SS and 181.8 ps at FF (``TOP_TILE_INSERTION_PS = 298 182``).

3. Top run 12: the scheduler in the spine
=========================================

Placement (after the placement repair) was within 10.1 ps at
``u_core_registers/exec_state[0]`` and top_beat met (+0.2 ps, from -13.6
ps in run 11). After the tree, at SS with placement parasitics, the worst
paths ran from the sampler through the scheduler, now in the spine, to the
core registers in the north margin (setup -50.7 ps at ``exec_state[0]``,
-29.6 ps at ``read_data[1]``, one wire of 499 ps). Global routing, with
M8 at no capacity and M7 at the new strap pitch, still had 7,319 gcell
edges of overflow after 20 of its 30 rounds, 5,782 of them on edges of
capacity 0 over the tiles beside the spine crossing (x 400 to 500 um) and
column 0's OR stage (x 200 to 300 um); the nets named most were the core
registers', the centre's and the scheduler's. The run was stopped there.
The scheduler's nets to the north margin took the spine's horizontal
tracks, so run 13 puts it back in the north margin and keeps the other
changes.

4. Top run 13: the scheduler back in the north margin
=====================================================

Run 13 keeps every change of section 2 with the scheduler's region as in
run 11. With placement parasitics, sign-off SDC, one corner and mode a
session:

======================  ===========  ===========  ===========
Stage, SS func          Run 11       Run 12       Run 13
======================  ===========  ===========  ===========
placed, setup WNS       -13.6 ps     -10.1 ps     -3.8 ps
placed, setup TNS       -59.0 ps     -10.1 ps     -17.7 ps
tree, setup WNS         -37.9 ps     -50.7 ps     -11.5 ps
tree, setup TNS         n/a          -80.3 ps     -35.1 ps
tree, FF hold WNS       -1.5 ps      +5.0 ps      -2.1 ps
======================  ===========  ===========  ===========

Global routing (the stock step, 30 rounds allowed) ended with no overflow
and no M8 wire, in the table below::

   Layer   Resource   Demand   Usage    Overflow
   M2       2666642   268174   10.06%          0
   M3       3143885   168673    5.37%          0
   M4       2472425   126828    5.13%          0
   M5       2250939    39038    1.73%          0
   M6       1537523    34852    2.27%          0
   M7       3143585    89183    2.84%          0
   M8             0        0    0.00%          0

459,381 um of wire. The step's repair inserted 272 slew buffers and 470
hold buffers and left setup at -80.2 ps on ``u_bus_centre/top_beat[50]``
(50 endpoints) with global-route parasitics. The first detailed routing
stopped at once: the router no longer takes ``-bottom_routing_layer``
(DRT-0509), so its layers come from ``set_routing_layers`` in
``route_layers.tcl`` alone, and detailed routing was started again from
the global route.

5. Top run 14: the beat select in the spine
===========================================

Run 14 (work folder of its own, placement and tree only) put the 256
gates between the frame buffer's outputs and the top_beat registers (of
795 gates in top_beat's select) in a region of the spine west of the
centre (x 238.9 to 313.9 um), the scheduler staying in the north margin.
It was worse: placed setup -38.0 ps (TNS -166.4 ps) at
``u_frame_buffer/advance``, and after the tree -82.2 ps (TNS -663.4 ps)
with top_beat[64] to [72] at -70 ps, since the other legs of the select
and its controls now ran from the north margin to the spine. The region
is not in the flow; run 13 goes on to detailed routing.

6. Top run 13: detailed routing, GDS and sign-off
=================================================

Detailed routing from the global route, eight threads, violations after
each pass::

   6747  934  539  26  4  0

53 minutes, 13.9 GB. Fill, the final report and the GDS (180 MB, with the
repaired tile's GDS merged) followed; ``make top-final-connect`` found no
open supply pin, since the spares now join the grid when they are made.
Sign-off (``build/signoff/top_r13``), against top run 11:

===========  ===============================  ===============================
Check        Top run 11 (M8 over the tiles)   Top run 13 (within M7)
===========  ===============================  ===============================
routing      102 nets on M8                   passes (stale row removed)
slack        setup -100.5 ps (17 endpoints),  setup -114.5 ps (87 endpoints),
             hold -57.3 ps SS, -24.0 ps FF    hold -55.3 ps SS, -27.1 ps FF
electrical   165 pins over at SS, worst       96 pins over at SS, worst
             675.5 ps (scan input buffers)    641.3 ps (top_beat's D pins)
clocks       u_sync_rst_n/stage1 52.9 to      u_bus_centre/centre[44] 51.4 ps
             58.7 ps off the mean             (2 of 190 port registers)
ir           VDD 3.75%, VSS 3.54%             VDD 2.18%, VSS 3.38%
===========  ===============================  ===============================

lvs, grid, power, crossings, equiv, gatesim, bench, coverage, structure
and the timing set-up checks pass in both. The 87 setup endpoints are 64
from ``u_bus_centre/centre`` to the sampler's first stage and 23 into
``u_bus_centre/top_beat`` (19 from ``u_frame_buffer/advance``).

The tap alignment in ``post_cts.tcl`` works on placement estimates with
clock wires at M5's resistance. On the extracted top (scratch session,
SS, sign-off SDC) the tap outputs arrive 15 to 109 ps before the
estimate, and not by the same amount, so the taps that the flow had
within about 15 ps spread again; the register means run from 562.9 ps
(tap north_1, the sampler's) to 647.0 ps (tap spine_4, the centre's)::

   tap              estimate   extracted   estimate - extracted
   north_1            587.3      478.1          109.2
   west_n_0           582.7      503.7           79.0
   spine_4            581.7      566.4           15.3
   spine_6            643.6      593.7           49.9

Delay buffers in front of every tap, to bring each tap's register mean
to the latest (in the same scratch session, the buffers' own nets
estimated), gave setup -172.4 ps at top_beat and TNS -4.0 ns (from
-114.5 ps and -6.3 ns): the paths into top_beat start on north and west
taps and end on the centre's, those to the sampler run the other way, so
no alignment helps both. The long wires between the spine and the north
margin are the next change.

The VSS drop lies in the spine's top row. The top's M5 straps stop at the
tiles' grid halo of 1 um (y 208.46 um at that row), while the row's rail
lies at y 208.9 um, so that rail meets no M5 strap and is fed along its
length from the channel ends. The M6 straps of both supplies run the
whole spine (y 201.2 to 206.2 um). A grid halo no wider than the rows'
0.54 um is the fix for the next top run.

The kit's DRC deck passed on 775 of the die's 3,872 windows (98 minutes
for the whole run with six jobs; 856,565 markers in 18 rules that stock
blocks break too are not judged), where on top run 11 it had not ended.
The run wrote 14 figures to ``runs/signoff.csv``. levels stays open, since
the tile's own run on the same GDS does not pass.

The tile trunk shows the same gap between estimate and extraction. At the
tiles' clock pins, SS, same scratch sessions::

   tile pin   estimate   extracted
   u_tile0      343.8      286.6
   u_tile1      343.1      285.9
   u_tile2      342.9      306.9
   u_tile3      342.9      313.4
   u_tile4-7  as 0-3, within 1 ps

The trunk's halves are within 1 ps of each other on the estimate, but the
east half comes 21 to 27 ps after the west half once routed, which is the
gap between the east and west tiles in the flat skew (124.6 ps at SS).
The routed trunk nets show why: ``tile_clock_west_net`` runs 184 um on
M6 and 18 um on M4, ``tile_clock_east_net`` 102 um on M6 and 101 um on
M4, whose resistance per um is 1.7 times M6's in the platform's table.
The trunk nets need a layer range or a non-default rule that holds both
halves to M6 in the next top run.
