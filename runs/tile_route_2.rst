.. ===========================================================================
.. tile_route_2.rst  Tile runs 9 and 10: routed, signed off, repaired
.. ===========================================================================

======================================================
Tile runs 9 and 10: frozen outline, routed, sign-off
======================================================

Tile run 9 is the flow of commit 5924576 (pins on every fifth M5 track,
buffers at the scan inputs, port budgets by path, flops named
``*.inverted``) on the frozen outline of 192.240 x 189.000 um, from
synthesis to GDS, on 8 threads beside other runs. ``signoff run
signoff/voc_tile.toml`` was run on it. Tile run 10 is the same flow with
the SRAMs of each stack 0.48 um apart and the repair stage on the routed
database (``flow/tile/route_eco.tcl``), both written from run 9's
reports.

1. Tile run 9: routing
======================

Global routing: no overflow, 23.5% of the M2 to M6 resources, 549,750 um
of wire; its repair inserted 606 hold buffers (6,539 after the clock
tree). Detailed routing, 15 passes (violations after each)::

   17174  2267  1722  44  9  9  7  7  7  7  7  7  7  7  7

It took 8,900 s and 23.4 GB, slowed by the runs beside it. The 7 that
remain are the same as in runs 7 and 8, one in each stack of SRAMs: M4
spacing between the pin ``rd_out[0]``, 0.048 um above a macro's bottom
edge, and the obstruction of the abutting macro below. No routing pass
can mend a pin that is too close to its neighbour, so run 10 leaves
0.48 um between stacked SRAMs (``flow/tile/floorplan.tcl``).

The flow's extraction of the routed tile (``/6_final.spef``, one corner a
session, sign-off SDC) gives the mean register arrival that the top's
tree is balanced against (``TOP_TILE_INSERTION_PS``)::

   corner  mean arrival  setup WNS   hold WNS   clock pins over 60 ps
   SS      302.0 ps      -19.03 ps   +8.07 ps   143
   FF      182.9 ps      +55.93 ps   +0.49 ps    98

2. Tile run 9: sign-off
=======================

``signoff run signoff/voc_tile.toml -j 6`` on run 9. The checks that had
ended when this record was written:

===========  ==============================================================
Result       Checks
===========  ==============================================================
pass         lock, placement, size, structure, grid, design, crossings,
             equiv, lvs, coverage, parasitics, corners, macros, exceptions,
             constrained, sdc, bench, drc, mutants
pass, but    gatesim, rtl: every item passed; the check failed only on
stale row    its pending row, which no longer had anything to fail
             under, and the row was removed
open         electrical, slack, clocks, routing
not ended    power, ir, record (the workload's activity through the
             eight routed tile netlists was still running after two
             hours when the landing was made)
n/a          frozen, rebuilt, antenna (the kit has no antenna rules)
===========  ==============================================================

The open items, as sign-off gives them:

- slack: setup -19.0 ps at SS, ``rb_rx_tag[1]`` to ``rx_tag[1]``, 19 of
  16,350 endpoints, 166 ps in all. Hold passes at every corner in both
  modes.
- electrical: 80 data pins over the 320 ps slew limit at SS (62 at TT,
  82 at FF), worst 384 ps at ``u_reader`` and ``u_mac`` inputs.
- clocks: 94 of 7,509 register clock pins over 60 ps at TT, worst
  126 ps at ``grant``; the port registers' branch buffers drive long
  wires. Latency, skew and port skew pass.
- routing: the 7 M4 spacing faults above.

DRC passed in 76 of the die's 380 windows (22,156 markers in 13 rules
that stock blocks break too, not judged); LVS traced the metal and vias
to the cells' pins (the kit has no device deck). The rtl check, which had
failed on flop polarity in run 7, passes with the flops named
``*.inverted``. Mutants pass with 9 survivors noted (listed in the
sign-off log; the bench took 115 s in all, over the 40 s that sign-off
asks for).

The repair stage written for run 10 aims at each of these on the routed
database: the buffers that drive clock pins over 65 ps at SS are sized up to
BUFx24, ``repair_design`` aims 25% under the slew limit (the flow's
extraction saw only 9 of sign-off's 80 pins), then hold and setup are
repaired, and an endpoint that the hold repair leaves gets a delay buffer
if its setup slack allows. A dry run of the stage on run 9 (everything
but the final detailed routing) sized 10 clock buffers, repaired 9 slew
nets, inserted 162 hold buffers and left one hold endpoint, ``grant``,
whose setup slack was 0.8 ps.

3. Tile run 10
==============

Floorplan as run 9 with the SRAM gap; the floorplan check passes on it
(56.6% utilization at the floorplan, 13 SRAMs in 5 columns). After the
clock tree: mean register arrival 345.0 ps at SS, 6,365 hold buffers,
setup -0.77 ps, hold -9.20 ps (placement parasitics); global route: no
overflow, 24.2% of resources, 562,041 um, 824 hold buffers. Detailed
routing (violations after each pass)::

   17339  2212  1639  35  12  12  0

The gap between stacked SRAMs removed the 7 faults.

The repair stage on run 10's routed database, with the flow's extraction,
started from setup +0.09 ps and hold -23.4 ps. It sized 24 clock buffers
up, repaired 129 slew and 2 capacitance violations (86 buffers, 41 cells
resized), inserted 232 hold buffers, left ``grant`` (setup slack 15.0 ps,
too little for a delay buffer), found no setup miss, legalized 383 cells
(at most 18.3 um) and removed the wires of 498 of the 816 nets it
touched. Its detailed routing then reported 1,220,917 violations at 60%
of the first pass, against 17,339 for the whole first pass of the
original routing, and was stopped after 16 minutes: the cause is not
found yet. ``make tile`` therefore runs without the stage unless
``TILE_ROUTE_ECO=1``, and run 10 went on from the router's own result to
the final report and GDS. Run 10 has had no sign-off run.
