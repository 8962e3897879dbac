.. ===========================================================================
.. top_cts_1.rst  Clock trees of inanga_voc
.. ===========================================================================

==============================
Top run 4: clock trees
==============================

The clock tree of the top was built on the placement of top run 3 with
``do-cts`` of ORFS (four threads). ``flow/top/cts_pre.tcl`` and
``flow/top/post_cts.tcl`` are its hooks. The tile's timing views were
written for this run from the tile's clock-tree database of 02:49
(``4_cts.odb``) with propagated clocks and placement parasitics, into a
scratch folder, because the views in ``build/flow/top/views`` still come
from the tile's placed database and carry no insertion delay. Every figure
through a tile is therefore an estimate, and the run must be repeated on
the routed tile's views.

1. Structure
============

``core_clk`` has two trunks from the ``clk`` port, both built by the
project's scripts, as the table below gives.

=================  =========================================================
Trunk              Structure
=================  =========================================================
tiles              root at the middle channel on the spine, a buffer for
                   each half midway between its two tile columns, a leaf
                   buffer at each column driving its north and south tile
                   pins (BUFx12f, 3 levels)
registers          root at the middle channel, a binary trunk along the
                   spine with a repeater on each 209 um branch, eight taps
                   at 52, 157, 261, 366, 471, 575, 680 and 784 um (BUFx12f)
=================  =========================================================

Every register joins the nearest tap and every clock gate a gate tap
beside it. The tree builder then grows a local tree below each tap, each
clock gate and ``hclk`` (``-clk_nets``), and leaves the trunks alone.
After the tree the taps are padded with BUFx4f delay buffers to the latest
tap, and the register trunk's root is delayed until the registers stand
the tile's insertion delay after the tile pins (290 ps at SS and 185 ps at
FF, the mean register arrival inside the tile of 02:49).

2. Failures on the way
======================

The builder's own tree over the die put its branch points on the tiles,
and legalization stacked them in the middle channel::

   clkbuf_1_1_1_clk_regs   (421.0, 204.9)
   clkbuf_1_1_2_clk_regs   (421.0, 151.7)
   clkbuf_1_1_3_clk_regs   (421.0, 105.8)
   clkbuf_1_1_4_clk_regs   (421.0,  59.9)
   clkbuf_2_2_0_clk_regs   (421.0, 105.6)

The registers then arrived from 501 to 757 ps at SS. The frame buffer's
port registers stood +102 to +128 ps and the PCM port registers +84 to
+88 ps from the mean, and repair inserted 6,010 hold buffers. That is why
the register trunk is the project's own.

Detailed placement in the clock-tree step first failed on 152 clock
buffers (``DPL-0036``), because the legalizer keeps buffers of no group out
of the unit regions, and the frame buffer's region fills the west margin.
``cts_pre.tcl`` now removes the unit regions, which serve global placement
alone.

With the tile views carrying the tile's insertion delay, the flow SDC
timed ``scan_mode`` into the ``hclk`` side from the core clock's mean
arrival (700 ps), which left -244 ps on ``u_ahb_slave/data_state[2]``. The
flow SDC now holds ``scan_mode`` to the shift budget as it does
``scan_en``. Sign-off holds both constant in each mode.

3. Figures
==========

The table below gives the result with the sign-off SDC, one corner a
session (``flow/top/report_cts.tcl``), placement parasitics and clock wires
estimated on M5.

=======================================  ============  ============
Figure                                   SS            FF
=======================================  ============  ============
func setup WNS (ps)                      +0.8          +194.5
func setup TNS (ps)                      0.0           0.0
func hold WNS (ps)                       +10.3         +2.2
shift setup WNS (ps)                     +292.7        +584.1
shift hold WNS (ps)                      +18.7         +9.7
tile clk pins (ps from the port)         355.3-356.6   248.6-249.8
top registers (ps from the port)         616.7-670.2   410.1-474.0
top registers' mean after tile pins      286.8         180.8
feat\_ port registers from the mean      +0.6 to +6.9  -2.8 to +3.8
pcm\_ port registers from the mean       +4.3 to +12.4 -4.0 to +2.8
=======================================  ============  ============

With the tile's registers at 241 to 326 ps after its pin (SS), every core
register of the block lies between 597 and 682 ps at SS, a spread of
85 ps against the 100 ps of the specification, and between 407 and 474 ps
at FF (67 ps). These are estimates from the two levels' own reports, not
from the flat skew script. The table below compares the builder's tree
with the project's.

=======================================  ============  ============
Figure (SS)                              stock tree    own trunks
=======================================  ============  ============
top register spread (ps)                 256           53
frame buffer port registers (ps)         +102 to +128  +0.6 to +6.9
hold buffers                             6,010         2,389
top cells                                not counted   22,485
=======================================  ============  ============

4. Open
=======

The flow's reserve on the ``rb_level`` paths (``inanga_voc_flow.sdc``)
was written against tile views without insertion delay. With the
propagated views it misses by -78.7 ps (``u_bus_centre/level[14]``, from
``u_tile3``), because the tile's port registers stand
about 25 ps after the tile's mean and the bus centre's registers lie on
the early side of the top's spread. Sign-off func passes on these paths.
The request to grant loop keeps its reserve of 128 ps with 90.3 ps to
spare (flow SDC, SS). The early sign-off run was not repeated on this
database.
