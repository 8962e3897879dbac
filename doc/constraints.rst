.. ===========================================================================
.. constraints.rst  Timing constraints, budgets and exceptions
.. ===========================================================================

==============================
Inanga-VOC timing constraints
==============================

Both levels are constrained by one SDC file each, ``constraints/voc_tile.sdc``
and ``constraints/inanga_voc.sdc``, in ps and fF. The mode is taken from
``SIGNOFF_MODE`` at sign-off and from ``VOC_SDC_MODE`` in the flow. The
flow of the top reads ``constraints/inanga_voc_flow.sdc``, which sources the
top's file and adds the arbiter loop reserve of section 5. Sign-off never
reads that file.

1. Clocks and modes
===================

The clocks of each mode are given in the table below. ``core_clk`` and
``hclk`` are asynchronous in every mode.

======  ==========  =======  ===========  =============  ====================
Mode    core_clk    hclk     ``scan_en``  ``scan_mode``  Use
======  ==========  =======  ===========  =============  ====================
func    1017.25 ps  2500 ps  0            0              operation, sign-off
shift   10 ns       10 ns    1            1              scan shift, sign-off
flow    1017.25 ps  2500 ps  free         free           ORFS runs only
======  ==========  =======  ===========  =============  ====================

In the flow mode the scan pins carry the func scan budget, so that the
shift paths (Q to SI) get hold repair in the same run that closes func.
Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock. Cells
and nets are derated by 5% early and late. The SRAM macros, which have a
typical view only, are derated by 10% in the tile. The top contains no
SRAM of its own. Clocks are propagated once ``clock_tree_built`` is set.

Every input is driven by BUFx4_ASAP7_75t_R, except in the session that
writes the tile's timing views (``VOC_SDC_VIEWS`` = 1), because
``write_timing_model`` would count the driver into every arc of the view.
Outputs carry 10 fF, ``feat_tready`` 20 fF, and the ``pcm_`` outputs 5 fF in
func. In shift every output carries the tester's 10 fF.

2. Top port budgets
===================

Every port delay counts from the mean clock arrival at the registers
(``at_mean_arrival``). The budgets of the top are given in the table below,
in ps, with a minimum of 0 in every case.

==================  ==========  ========  ========  ===========================
Ports               Clock       func      shift     Source
==================  ==========  ========  ========  ===========================
``feat_*``          core_clk    550       5000      specification
``pcm_*``           core_clk    400       5000      specification
``ahb_*``           hclk        1100      5000      specification
``hresetn``         hclk        1100      5000      released on an hclk edge
``scan_*`` 0 to 70  core_clk    200       5000      section 3
``scan_*`` 71       hclk        200       5000      section 3
``rst_n``           none        none      none      asynchronous, section 6
==================  ==========  ========  ========  ===========================

3. Tile port budgets
====================

Every tile port is registered inside the tile, so each bus path runs from a
register of one tile through the top to a register of the same or another
tile in one period. The period less 30 ps of uncertainty is shared out by
port group, as the table below gives. The tile's interface registers sit
at its interface corner, next to its pins.

======================  ======  ======  ========
Path                    Sender  Top     Receiver
======================  ======  ======  ========
``rb_req`` to           120     717.25  150
``rb_gnt``
``rb_tx_*`` to centre   150     837.25  top
centre to ``rb_rx_*``   top     767.25  220
======================  ======  ======  ========

The tile's own SDC sets an output delay of 1017.25 - 30 - 120 = 867.25 ps
on ``rb_req`` and 1017.25 - 30 - 150 = 837.25 ps on the other outputs, and
an input delay of 1017.25 - 30 - 150 = 837.25 ps on ``rb_gnt`` and
1017.25 - 30 - 220 = 767.25 ps on the other inputs. The inputs that come
from the top's registers get more of the period than the loop, because
the top needs at most about 200 ps to reach any tile from its centre
register. With 120 ps on every input, the 5% derates on about 330 ps of
tile clock tree that an input register shares with no reference register
left no delay that met hold at FF and setup at SS (tile runs 6 to 8).

Every bus input has a minimum delay of 25 ps from the mean arrival, since
it is launched by a register on the same clock edge (clock to Q at FF) and
crosses the spine. Outputs have a minimum of 0. The top's timing of the
tile views and flat timing check both minimums.

The scan ports get 600 ps in func, which is the top's 200 ps at its ports
and 400 ps for the top's wires to the tile (up to about 550 um), and
leaves 387 ps inside the tile for the wire to the head or from the tail of
a chain. In shift every tile port gets 6 ns, the top's 5 ns and 1 ns for
its wires. These budgets stand as the tile's own port limits in
``signoff/voc_tile.toml``.

4. Top paths through the tiles
==============================

The top's shares cover the paths in the table below.

==========================  ==================================================
Path                        Content of the top's share
==========================  ==================================================
``rb_req`` to ``rb_gnt``    two wires of up to 195 um and the arbiter
``rb_tx_*`` to centre       one wire of up to 195 um, the OR tree, setup
centre to ``rb_rx_*``       clock to Q, the broadcast to eight tiles
``rb_level``, ``sts_busy``  one wire to the centre's status registers
==========================  ==================================================

5. Arbiter loop reserve
=======================

The request to grant loop must keep, in the base revision, the extra delay
of the ECO's arbiter plus 30 ps as setup slack at SS. The ECO's arbiter,
synthesized early (``scripts/eco_arbiter_delay.sh``), takes 303.4 ps from
the requests to the grants against 205.4 ps for the base arbiter, both
without wires. The reserve is therefore 98 + 30 = 128 ps.

The flow holds it with ``set_max_delay`` 889.25 ps (1017.25 - 128) through
every ``rb_req`` pin to every ``rb_gnt`` pin of the eight tiles, which
covers all 64 pairs. OpenSTA subtracts the uncertainty and the setup time
from a ``set_max_delay`` as from the period, so the bound leaves exactly
128 ps less than the clock does.

The ECO's level rule feeds the registered ``rb_level`` into the arbiter.
The level registers are therefore placed in the centre region beside the
arbiter, and ``rb_level`` must reach them over no more than one wire leg of
the request loop. The legs split the top's share less the reserve and the
base arbiter, (717.25 - 128 - 205.4) / 2 = 191.9 ps, so the flow bounds
every path through ``rb_level`` by 150 + 191.9 + 30 = 371.9 ps. Sign-off
times these paths against the period alone.

6. Exceptions
=============

The exceptions of the sign-off SDC are given in the table below. Each has
its reason in a comment in the file.

=================================  =====  ==========================================
Exception                          Mode   Reason
=================================  =====  ==========================================
case analysis 0 on ``scan_en``     func   scan flops capture D in operation
case analysis 0 on ``scan_mode``   func   resets and SRAM enables are live
case analysis 1 on ``scan_en``     shift  the tester holds shift for the whole
                                          shift, so only the chains are timed
case analysis 1 on ``scan_mode``   shift  test mode is constant during test
max delay 1000 ps between          all    asynchronous clocks, every path ends in a
core_clk and hclk, both ways              two-stage synchronizer or in FIFO words
                                          that a synchronized pointer qualifies
max delay 1000 ps from ``rst_n``   all    asynchronous reset into its synchronizer
                                          only
=================================  =====  ==========================================

Each maximum delay ignores clock latency and comes with a false path for
hold only, so the crossing keeps a bound.

There is no false path and no multicycle path inside one clock. The
flow-only bounds of section 5 are tighter than the period and are not
exceptions of sign-off.
