.. ===========================================================================
.. tile_cts_3.rst  The tile's own clock tree and its port branches
.. ===========================================================================

=================================================
Tile run 6: clock tree with SRAM and port branches
=================================================

The placed tile of run 5 (``tile_place_3.rst``) was taken through the
clock tree with the project's hooks (``flow/tile/cts_pre.tcl``,
``flow/tile/post_cts.tcl``, ``flow/tile/clock_tools.tcl``). The post-tree
hook was rerun from the tree's snapshot
(``flow/tile/post_cts_rerun.tcl``) while the branch placement was worked
out. Figures are at SS for setup and FF for hold, with placement
parasitics and clock wires estimated on M5, as the hook reports them.

1. Steps
========

The table below lists the runs that decided something, in order.

==========  =============================================  =========  ========  ============
Run         Change                                         Setup WNS  Hold WNS  Hold buffers
==========  =============================================  =========  ========  ============
stock       stock tree, SDC read again, repair             -139.3     -121.0    11,564
cts3        M5 clock wires, SRAMs off the tree and hung    -0.1       -74.1     5,951
            40 ps ahead of the mean
cts9        port registers on their own branches at the    -40.1      -28.9     about 3,700
            mean (input registers 45 ps early)
cts10       clock gates swapped to LVT                     -14.3      -41.2     5,583
cts16       input registers on RVT buffer chains, 30 ps    -29.6      -35.0     3,819
            early at SS
==========  =============================================  =========  ========  ============

2. Diagnosis
============

The stock builder puts the SRAMs and the clock gates on a macro tree and
balances it against the registers with chains of delay buffers. The port
registers then sat 30 to 110 ps after the mean arrival, so every input
missed hold by up to 121 ps and the repair could not add delay without
breaking the input's setup budget. Taking the SRAM pins off the tree and
hanging each on a buffer of its own, about 40 ps ahead of the mean,
removed the SRAM hold misses and halved the hold buffers.

The port registers were moved next. Every input has a minimum delay of 0
from the mean arrival, so an input register must be clocked early at FF
for hold and must not be early at SS for setup. Three causes made the two
corners pull apart:

- The synthesized clock gates are RVT, which slow by 2.4 times from FF to
  SS against 1.8 times for the LVT tree. The gated registers, most of the
  tile, moved against the ungated port registers between corners. The
  gates are now swapped to LVT before the tree.
- A branch buffer placed at a distant tap drives a long wire whose delay
  does not scale with the corner, so such a group landed 15 to 50 ps late
  at FF. Groups are now formed by location (k-means, 20 sinks at most),
  and taps are weighed by distance.
- With the same tree, an input register sits about 13 ps earlier at FF
  than at SS only where its branch is a chain of RVT buffers, which scale
  more than the tree does. The input groups are hung that way.

At cts16 four input groups sit at -34 ps (SS) and -21 ps (FF) from the
mean, the fifth at -11 and -9 ps, the output groups within 8 ps at SS and
14 ps at FF of the mean, and the SRAMs 28 to 48 ps ahead at SS except two
(+16 and +19 ps) that have no early tap within reach::

   slow   port_clk_0        20    347.9    313.5    313.8    -34.3
   fast   port_clk_0        20    211.2    190.1    190.4    -20.9
   slow   sram_clk_10        1    347.9    364.1    364.1     16.2

3. Result and what is open
==========================

After repair the misses lie on the input port registers alone: hold down
to -20 ps at FF on ``rx_tag`` and ``rx_data`` and setup down to -30 ps at SS
on ``rx_tag[18]``, ``rx_tag[1]``, ``id[1]`` and ``grant``. The same
registers miss both, so the window that the port budget leaves (0 to
867.25 ps from the mean, with 5% derates on a tree that shares little with
the reference register) is too narrow for the branch accuracy reached.
This database was routed as it stands (``tile_route_1.rst``). The next
step is to hang the input registers on the same branch as the register
nearest the mean, so that clock reconvergence pessimism removal gives
back most of the derate.
