.. ===========================================================================
.. top_place_1.rst  First synthesis and placement of inanga_voc
.. ===========================================================================

=========================================
Top run 1: first synthesis and placement
=========================================

The top RTL of its first version was taken through synthesis, floorplan,
global and detailed placement (``make top-place``, four threads) with the
eight tiles as hardened blocks. Their abstract LEF and Liberty views were
written from the tile's placed database (``build/flow/tile/.../3_place.odb``,
tile run 1), one OpenROAD session a corner. Timing below is at the slow
corner, func mode, with the sign-off SDC, ideal clocks and placement
parasitics, so every figure that passes through a tile is an estimate.

1. Floorplan
============

The outline follows the tile, which grew to 196.128 by 193.320 um in tile
run 1. ``flow/top/geometry.tcl`` derives it, as the table below gives.

============================  ==============================================
Figure                        Value
============================  ==============================================
die                           836.424 x 418.592 um (1.998:1)
tile columns (x, um)          10.992, 217.104, 423.192, 629.304
tile rows (y, um)             11.000 (south), 214.272 (north)
channels, spine               9.984 um, 9.952 um
orientations                  t0 t1 R0, t2 t3 MY, t4 t5 MX, t6 t7 R180
ECO room                      7.29 x 14.85 um, middle channel below the spine
spare gates                   48 (and 6 ties) below the ECO room
bump feed points              816 on VDD, 768 on VSS
============================  ==============================================

Each origin is the largest one at or below its nominal place (11 um margin,
10 um channel) that puts the tile's M5 pins on the top's M5 tracks in its
orientation, so every channel is just under 10 um and the ratio is 0.1%
under 2:1.

2. Failures on the way
======================

Timing-driven global placement stopped in its rebuffering::

   [CRITICAL RSZ-2008] buffering pin input231/Y: wire step options empty

Global placement is now driven by wire length and the unit regions
(``GPL_TIMING_DRIVEN`` = 0). Routability-driven placement then diverged
(``GPL-0324``) in the narrow spine regions and left cells on the tiles, and
legalization stopped (``DPL-0017``). It is off too.

The unit regions were first drawn as two boxes each (the spine and a
channel). The global placer spreads a region over the bounding box of its
boxes and does not count the tiles inside, so 9,044 of 19,989 cells lay on
tiles. Every region is now one rectangle clear of the tiles, and 221 cells
remain on tiles after global placement, which legalization moves into the
channels.

The first ECO room, a hard blockage across the middle channel, covered 114
taps (``DPL-0004``), and two cells ended outside regions whose edges were
off the site grid (``DPL-0008``). The room now leaves the row-end taps free
and every region and the room lie on sites and rows.

All pins first landed in random places. ``erase_non_stage_variables``
drops ``FOOTPRINT_TCL`` in the placement stage, so ORFS ran ``place_pins``
again over the pins that ``pins.tcl`` had placed with status PLACED. They
are now FIRM and stay.

Timing repair after placement (``place_repair_timing``) stopped in its own
legalization on seven repair buffers of the frame buffer region
(``DPL-0036``), so it is not part of ``top-place`` yet.

3. Placement
============

The figures of the placed top are given in the table below.

===============================  ==============================================
Figure                           Value
===============================  ==============================================
top cells, area                  19,050, 2,851 um2 (taps aside)
utilization with the tiles       88% of the core
global placement overflow        0.099
WNS, TNS (SS, func)              -305.5 ps, -34.2 ns
request to grant, top's share    513.0 ps (t0 to t3), budget 589.25 ps
feat\_ and pcm\_ port registers   within 9.4 um of their pins
===============================  ==============================================

The worst paths start in the scheduler and end in the frame buffer::

   u_scheduler/state[8]$_DFF_P_/QN                          62.3
   u_bus_centre/_1804_/Y   (AND2x2_ASAP7_75t_R)            628.6
   u_frame_buffer/wire420/Y (BUFx12f_ASAP7_75t_R)           851.6
   u_frame_buffer/read_active[3]$_SDFF_PP0_/D              1276.0
   slack (VIOLATED)                                        -305.2

About 700 ps of scheduler control is followed by 400 um of wire from the
centre to the frame buffer at the feature pins, so the control needs a
register on its way west (done in top run 2).

The request to grant loop keeps its reserve. The top's share of the worst
of the 64 pairs (tile 0 to tile 3) is 513.0 ps against 717.25 ps less the
128 ps reserve. With the tile views' 134 to 144 ps from clock to
``rb_req`` and 64 to 90 ps of ``rb_gnt`` setup, the loop has about 240 ps
of setup slack, above the 128 ps that the ECO needs. The raw slack that STA
prints through the placed tile's view (864 ps) is not used, because that
view subtracts an unbuffered 602 ps clock path.

4. Not checked
==============

The clock tree, routing, hold and the top's scan chains were not run. The
tile views carry no clock tree, so paths through the tiles are estimates.
``signoff run --early`` passes on the placed top and on the placed tile
(SIGNOFF PARTIAL, lock, placement, sdc, constrained and exceptions).
