.. ===========================================================================
.. tile_place_3.rst  Placement of voc_tile on the RTL of the landing
.. ===========================================================================

=========================================
Tile run 5: placement of the landing RTL
=========================================

The RTL of the landing cuts the tile to 50,726 cells at synthesis without a
change of its port behaviour: one-hot selects registered per lane and per
adder, a carry-save scale multiply and SRAM output registers that hold the
complement. The tile was rebuilt from synthesis with ``make tile-place
THREADS=7``. Flow and outline are as in run 3.

1. Figures
==========

The table below gives the placed database (``3_place.odb``) with the
sign-off SDC, one corner a session (``scripts/placed_timing.tcl``), ideal
clocks and placement parasitics.

==========================  ==========  ==========
Figure                      Run 3       Run 5
==========================  ==========  ==========
cells at synthesis          56,308      50,726
placed cells without taps   54,677      49,214
func setup WNS, SS (ps)     -4.3        -40.3
func setup TNS, SS (ns)     -0.15       -0.05
func hold WNS, FF (ps)      +3.9        +4.0
shift setup WNS, SS (ps)    not run     +3616
shift hold WNS, FF (ps)     not run     +3.9
SLVT share of cells         26.2%       25.9%
utilization (ORFS)          55.2%       54%
==========================  ==========  ==========

Two endpoints fail in func::

   scan_out[4] (output)              -40.3
   rx_tag[18] D                      -12.4

The first is a chain output against the func scan budget of 600 ps, which
the chain's last flop meets only when it sits near the pin. The flow's own
report reads the flow SDC, in which ``scan_en`` is free and carries the
same budget, and gives -46.0 ps with -60.0 ns of TNS, all on ``scan_en``
to scan-enable pins (for example ``u_banks/lane_rows[632]`` SE). Those
paths are no paths in either sign-off mode, where ``scan_en`` is constant,
and the flow mode's budget for it is the next constraint fix.

2. Open
=======

Both failing endpoints are within the -51 ps target. The cell count stays
above the locked ceiling of 46,000. The clock tree, routing and GDS are the
next work.
