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
