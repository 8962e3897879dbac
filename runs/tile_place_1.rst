.. ===========================================================================
.. tile_place_1.rst  First synthesis and placement of voc_tile
.. ===========================================================================

==========================================
Tile run 1: first synthesis and placement
==========================================

The tile RTL of the first synthesizable version was taken through synthesis,
floorplan, global and detailed placement (``make tile-place``) at 983.04 MHz,
with scan flops swapped in, chains stitched, clock gates, 5% OCV and the
SDC's uncertainty. Eight threads, slow corner for setup, fast for hold.

1. Synthesis
============

The first synthesis decided the outline. Its figures are far above the
plan, as the table below gives.

==========================  =========  ===========
Figure                      Plan       Synthesis
==========================  =========  ===========
cells                       23,000     59,926
flops                       5,200      7,747
cell area (um2)             4,000      7,423
SLVT share of cells         at most    30.3%
                            32%
==========================  =========  ===========

By unit, the bank registers (19,800 cells) and the eight post-processor lanes
(19,200) are most of it, and about 6,500 ``INVx1`` stand between flop
outputs and hold multiplexers. Flops are mapped with the inversion on the D
side (``flow/tile/dff_map.v``), which took 2,000 cells off the first map.
The locked cell ceiling of 46,000 is missed. At 56% the tile is 196.128 by 193.320 um (derivation in
``flow/tile/floorplan.tcl``), not the planned 176 by 173 um.

2. Failures on the way
======================

Global placement stopped in the flow's own guard::

   GUARD: check_power_grid VDD: PSM-0069
   [ERROR FLW-0951] 2 guard findings after global placement

Cells are not on rows after global placement, so their rail pins read as
unconnected shapes. The guard now checks the grid with ``-floorplanning``
(taps and SRAMs) and the logical supply pins of every cell, and a full
``check_power_grid`` runs after detailed placement.

Detailed placement then failed::

   [WARNING DPL-0004] Placed in rows check failed (2952).
   [ERROR DPL-0033] detailed placement checks failed.

The end caps that failed all lay under the partial blockages at the SRAM pin
edges. The detailed placer treats a partial blockage as a full one, which
would also have emptied the strips meant for hold buffers. The blockages now
steer global placement only and are lifted before legalization
(``flow/tile/detail_place_pre.tcl``).

3. Placement
============

The RTL of the second run (55,447 cells, 7,041 flops) was placed. The
figures below are at the slow corner with ideal clocks and placement
parasitics.

==========================  ============  ============
Figure                      After resize  After setup
                                          repair
==========================  ============  ============
WNS (ps)                    -191          -109
TNS (ns)                    -122.7        -16.7
failing endpoints           4,856         1,618
hold WNS, fast (ps)         -9.9          -4.2
==========================  ============  ============

Setup repair now runs at placement (``flow/tile/resize_post.tcl``). One path
group is left beyond the -51 ps target::

   u_post/read_row[1]$_SDFFE_PP0P_/QN  (SDFHx2_ASAP7_75t_SL)      59.71
   u_banks/place13275/Y                (BUFx5_ASAP7_75t_L)       340.87
   u_banks/_26588_/Y                   (OR3x1_ASAP7_75t_R)       645.93
   u_post/g_lane[0].u_lane/scaled[27]$_DFF_P_/D                  1154.86
   slack (VIOLATED)                                              -191.03

The bank row read and the requantize multiply share one cycle, so the RTL
needs a register between them. Every other group is above -45 ps after
repair (``u_out/pending`` -45, ``u_mac/products`` -26, bank accumulate -22).

A trial global route on M2 to M6 has no overflow, with 22% of the resources
used (M3 39%, M2 26%). Cells are 47.7% RVT, 26.1% LVT and 26.2% SLVT. The
scan chains hold 880 or 881 flops each, all on ``clk``. The floorplan check
(``make check-floorplan``) and ``signoff run signoff/voc_tile.toml --early``
on ``3_place.odb`` pass.

``make tile-image`` draws the placement picture; the committed one shows
run 3 (``tile_place_2.rst``).

4. Not checked
==============

The clock tree, routing and GDS were not run, because the placed slack is
not yet near the target. Hold was judged with ideal clocks only.
