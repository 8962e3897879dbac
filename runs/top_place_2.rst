.. ===========================================================================
.. top_place_2.rst  Placement of inanga_voc on the RTL of the landing
.. ===========================================================================

=========================================
Top run 2: placement of the landing RTL
=========================================

Top run 1 missed by -305.5 ps on the reset tree (synthesis had merged the
eight tile reset registers into one flop) and on the scheduler's controls
to the frame buffer in the west margin. The landing RTL gives each unit
and each tile a reset register of its own, turns the frame buffer's rows
from a local register and registers the scheduler's lookahead. The tile's
views were written again from tile run 5, and the top was rebuilt with
``make top-place``, which now ends with the flow's setup repair after
detailed placement (``place_repair_timing``).

1. Figures
==========

The table below gives the placed top with the sign-off SDC, one corner a
session (``scripts/placed_timing.tcl``), ideal clocks, placement
parasitics and the tile's views from its placed database, so every path
through a tile is an estimate.

==============================  ==========  =====================
Figure                          Run 1       Run 2
==============================  ==========  =====================
top cells (placed, own)         19,050      19,166
func setup WNS, SS (ps)         -305.5      -89.9 before repair,
                                            -2.5 after
func setup TNS, SS (ns)         -34.2       -0.003 after repair
func hold WNS, FF (ps)          not run     +3.8
shift setup WNS, SS (ps)        not run     +478.1
shift hold WNS, FF (ps)         not run     +3.8
request to grant slack (ps)     about 240   850.0 (128 needed)
farthest port register          9.4 um      13.1 um
SLVT share of top cells         not run     28.8%
==============================  ==========  =====================

Before repair the worst paths ran from the bus centre into
``u_core_registers`` (``exec_state``, ``read_data``), which has no
placement region and lands away from the spine::

   u_core_registers/exec_state[0] D      -89.9
   u_core_registers/read_data[17] D      -80.5

The repair step resized 74 cells, inserted 11 buffers and removed 5, and
``check_placement`` is clean afterwards. ``make check-floorplan`` passes at
both levels and ``signoff run signoff/inanga_voc.toml --early`` on the
repaired database gives SIGNOFF PARTIAL with lock, placement, sdc,
constrained and exceptions passing.

2. Open
=======

A region for ``u_core_registers`` beside the centre would remove the
need for most of the repair. The clock tree, routing and GDS are the next
work.
