.. ===========================================================================
.. tile_cts_1.rst  First clock tree of voc_tile, stock settings
.. ===========================================================================

===================================
Tile run 2: first clock tree (trial)
===================================

The placed tile of run 1 (``3_place.odb``) was taken through the stock
clock tree step with the project's post-tree hook (``flow/tile/post_cts.tcl``:
the SDC read again with the tree built, setup and hold repair, detailed
placement). The run shows what the next round of clock work must fix. The
placed slack was not yet near the target, so routing was not started.

1. Figures
==========

The table below compares the placed tile with the tile after the tree and
its repair, at the slow corner for setup and the fast corner for hold, with
placement parasitics.

==========================  ==========  ==========
Figure                      Placed      After tree
==========================  ==========  ==========
setup WNS (ps)              -109        -142
setup TNS (ns)              -16.7       -227.0
hold WNS (ps)               -4.2        -112
standard cells              57,495      69,231
hold buffers                --          5,083
design area (um2)           20,772      21,983
==========================  ==========  ==========

The tree is poor. ``report_clock_latency`` gives 247 to 517 ps of insertion
delay and 270 ps of skew::

   247.39         network latency u_store/g_weight[4].held[31]$_DFF_P_/CLK
           517.29 network latency u_out/tx_data[38]$_SDFF_PP0_/CLK
                  269.90 skew

2. Diagnosis
============

Most of the setup loss is skew. The bank accumulate (2,369 endpoints,
-90.6 ns), the output FIFO (-29.0 ns) and the weight output registers
(-26.6 ns) all moved from small misses to tens of picoseconds worse.
Clock-gate enables lose the gated branch's latency (``u_banks`` gates
-141.5 ps on ENA), and ``scan_en`` reaches the gates' SE pins late in the
flow mode of the SDC (-102.6 ps). The port registers are clocked later than
the mean arrival, so their inputs miss hold (``rx_tag[4]`` -112 ps), and
repair cannot add delay there without breaking their 120 ps setup budget.

The same stock tree on the placement of run 3 (``tile_place_2.rst``) gave
setup WNS -139 ps, hold WNS -121 ps at the port registers and 11,564 hold
buffers, with 318 ps of setup skew between ``reset_n_port`` and the
``u_banks`` clock gates. The placed slack of -4 ps is therefore lost in the
tree, not in the logic.

3. Next
=======

The next round builds the tree with the clock wire set to M5
(``set_wire_rc -clock -layer M5``) and large buffers, hangs the SRAM clock
pins on the register tree after the tree is built, and balances the port
registers to the mean arrival. The ICG enable paths need an RTL change and the ``scan_en`` paths a
constraint change. Routing, GDS and the tree's clock
slew were not checked.
