.. ===========================================================================
.. top_place_3.rst  Placement of inanga_voc with its scan chains
.. ===========================================================================

=======================================
Top run 3: placement with scan chains
=======================================

The top's own flops are now swapped to scan flops after the floorplan
(``flow/top/scan_swap.tcl``) and stitched into chains 64 to 71 after global
placement (``flow/top/scan_stitch.tcl``). The tiles' 64 chains pass from
port to tile pin as the RTL wires them. The run restarted from the
existing synthesis with the ORFS targets ``do-1_synth``, ``do-floorplan``,
``do-place`` and ``do-3_6_place_repair_timing`` on four threads, because
the checkout's file dates would have made ``make top-place`` synthesize
again. Timing is at the slow corner with ideal clocks, placement parasitics
and the tile views of its placed database.

1. Chains
=========

The swap replaced 4,013 DFFHQN flops by SDFH flops of the same drive and
threshold. The chains are given in the table below.

=====  =====  =====  ==============================
Chain  Clock  Flops  End
=====  =====  =====  ==============================
64     clk    500    buffered
65     clk    501    inverting
66     clk    500    buffered
67     clk    501    inverting
68     clk    500    buffered
69     clk    501    inverting
70     clk    501    inverting
71     hclk   509    inverting
=====  =====  =====  ==============================

The flops of each clock are ordered along a Hilbert curve over the die and
cut into runs of equal length. A serpentine over 10 um bands, as the tile
uses, would cross the die on every band, since the top's flops lie in the
margins, the spine and the channels.

2. Failures on the way
======================

The first placement with scan gave a setup WNS of -1,695 ps over 3,873
endpoints, all on ``scan_en``, which the flow times at the core clock with
its scan pins free. ``repair_design`` had buffered the net as one string::

   scan_en (in)             50.3
   input231/Y              124.0
   wire2184/Y ... 25 buffers
   u_frame_buffer/g_slot[0].front[31]/SE   2421.3   slack -1495.7

``scan_stitch.tcl`` now builds a tree for ``scan_en`` itself (pins grouped
along the Hilbert order, 24 to a leaf buffer and 8 to each buffer above,
192 buffers in three levels), which brought the path to 1.8 ns. That is
still longer than a core cycle across 600 um, and ``scan_en`` never moves
in operation, so the flow SDC holds paths from ``scan_en`` (and, since top
run 4, from ``scan_mode``) to the shift mode's inside budget of 4,970 ps.
The sign-off SDC is unchanged. The stage SDCs of ORFS are expanded copies
made at ``1_synth``, so the change reached the flow only from that step on.

The chain ends then missed the scan budget in operation (200 ps at the
port): ``scan_out[68]`` by -769 ps and ``scan_out[69]`` by -689 ps, from
chain ends in the west margin up to 600 um from the ports at the middle of
the south edge. Each chain is now walked out on every second flop and back
on the others, which closes it into a ring of short steps, and the ring is
opened at the flop nearest the chain's ports. ``repair_timing`` then left
two ports at -265 and -238 ps, on unbuffered wires of 900 ps, so repeaters
(BUFx4f) now stand every 100 um along the margins and the middle channel on
both port wires of each chain, 48 in all.

Instance and net names of the new buffers were first alike, which a
Verilog reader of the written netlist rejects. Every net made by the
top's scripts now ends in ``_net``.

3. Figures
==========

The table below compares the placement without scan (top run 2) and with
it.

==============================  ==========  ==========
Figure                          Run 2       Run 3
==============================  ==========  ==========
top cells                       19,166      19,524
top cell area (um2)             2,874       3,235
flow SDC setup WNS (ps)         not run     +2.6
func setup WNS, SS (ps)         -2.5        -2.5
func setup TNS, SS (ps)         -2.6        -2.5
farthest port register          13.1 um     9.4 um
==============================  ==========  ==========

The worst sign-off path is the scan input of the first flop of a frame
buffer chain (``u_frame_buffer/g_slot[0].row[358]`` SI), which the clock
tree's repair closes (top run 4). Hold and shift mode were not run on the
placed database.
