.. ===========================================================================
.. tile_cts_4.rst  Tile clock tree and port budgets on the frozen outline
.. ===========================================================================

=====================================================
Tile run 8: frozen outline, spread pins, port budgets
=====================================================

The tile was rebuilt from synthesis on the frozen outline (192.240 x
189.000 um) with ``make tile THREADS=8``. Three changes came before the
clock tree:

- the 200 interface pins stand on every fifth M5 track instead of every
  second, so that they spread over 51 um of the south edge (top run 6);
- each scan chain starts at a buffer beside its ``scan_in`` port, which
  the flow's port buffering, run before the chains exist, left out on
  three chains in run 7;
- detailed routing stops after 15 passes.

1. Input ports
==============

Run 7 missed setup and hold on the same input port registers. One corner
a session with the sign-off SDC on the clock tree (placement parasitics)
showed why::

   clk (in)                                   72.98  ^  launch (early)
   ... u_banks/g_bank[2].g_row[3].u_gate/u_icg/GCLK ...
   u_banks/lane_rows[678]$_DFF_P_/CLK        314.69  ^  reference register
   input external delay                      25.00
   rx_tag[8]$_DFF_P_/D                       366.69     data arrival

   clk (in)                                   49.87  ^  capture (late)
   delaybuf_14_core_clk ... delaybuf_16_core_clk
   ... port_clk_4/Y
   rx_tag[8]$_DFF_P_/CLK                     395.30
   clock reconvergence pessimism              0.00
   library hold time                         13.27
   slack (VIOLATED)                         -49.88

The reference register that ``at_mean_arrival`` picks hangs below a clock
gate, and the port registers hang on the ungated register tree, which the
builder delays by three BUFx12f at its root to match the gated tree. The
two clock paths share only the ``clk`` port, so the 5% early and late
derates cost about 34 ps of the 343 ps mean latency on both the hold and
the setup side, and no clock reconvergence pessimism is given back. An
input delay from 0 to 867.25 ps then left no data delay that met hold at
FF and setup at SS.

The budgets now follow the top's paths (``doc/constraints.rst``, section
3): the inputs that come from the top's centre, reset and id registers
get 220 ps inside the tile, ``rb_gnt`` 150 ps and ``rb_req`` 120 ps, so the
request to grant loop keeps its 270 ps, and every bus input has a minimum
delay of 25 ps. The input registers are clocked at the mean, not 30 ps
ahead on buffer chains.

2. Clock tree and routing
=========================

The port branches were hung at taps as in run 6 (a trial that put each
branch buffer halfway to its group loaded the taps and landed every group
11 to 38 ps late at SS, so it was dropped). One corner a session with the
sign-off SDC on the tree (placement parasitics) then gave::

   mean register arrival      342.8 ps (SS), 230.0 ps (FF)
   setup WNS, SS              -8.4 ps   (u_out/group_committed)
   hold WNS, SS               -13.7 ps  (rb_gnt to grant)
   hold WNS, FF               -25.9 ps  (u_post scan inputs)
   hold buffers               4,483

The input groups stand 28 to 32 ps after the mean at SS, 2 ps past the
30 ps window, and the hold misses on ``rx_tag`` of run 7 (-49.9 ps) are
gone. Global routing found no overflow (25.0% of M2 to M6 in use, 580,693
um of wire). Detailed routing came down from 16,909 violations to 7 and
stopped at its 15th pass; the whole run to GDS took about three hours on
eight threads with other runs beside it. The layout picture is
``voc_tile_run8_layout.png``.

3. Open
=======

- Sign-off was not run on this database before the landing.
- This run's flops still carry the register names; the ``.inverted``
  names (``flow/tile/dff_map.v``) come with the next synthesis, which was
  started and stopped at detailed routing for lack of memory and time.
- The 7 router violations need the scripted repair on the routed
  database.
