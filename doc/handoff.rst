.. ===========================================================================
.. handoff.rst  What the block owner hands to chip integration
.. ===========================================================================

=========================
Inanga-VOC hand-off views
=========================

This note lists the files that ``make handoff`` collects for chip
integration, where each comes from, how to build them again, the
figures at sign-off and every item that is still open. The design and its
ports are specified in *Inanga-VOC vocoder block* and *Inanga-VOC
interface*; the floorplan, clocks and grid in *Inanga-VOC
implementation*.

1. Files
========

``make handoff`` (``scripts/handoff.sh``) copies the files below from the
routed levels and their sign-off runs into ``build/handoff`` and writes
``build/handoff/MANIFEST.tsv`` with each file's size and SHA-256. It fails
on any missing file. ``make handoff-manifest`` copies the manifest into
``runs/handoff_manifest.tsv``, whose first line names the commit that it
was made from. No built file is committed.

==================================  ===========================================================
File                                What it is
==================================  ===========================================================
``tile/voc_tile.gds``               the tile's layout, its SRAMs merged (``6_final.gds``)
``tile/voc_tile.v``                 the tile's routed netlist (``6_final.v``)
``tile/voc_tile.lef``               the tile's abstract: outline, signal pins on M5, blockages
``tile/voc_tile_slow.lib``          the tile's Liberty view at SS (0.63 V, 100 C), with its
                                    routed parasitics; ``_typical`` at TT and ``_fast`` at FF;
                                    each corner written in an OpenROAD session of its own
                                    (``flow/top/tile_views.tcl``)
``base/inanga_voc.gds``             the top of the base revision, the tiles' layout merged
``base/inanga_voc.v``               its routed netlist, tiles as instances of ``voc_tile``
``base/inanga_voc_SS.spef``         its parasitics as sign-off extracted them, at SS; ``_TT``
                                    and ``_FF`` at the other corners. The kit's extraction
                                    rules hold one RC model, so sign-off writes the same
                                    parasitics for every corner: the three files are the same
                                    bytes (the manifest shows one SHA-256), and the corners
                                    differ in the cells' Liberty only
``base/inanga_voc_func.sdc``        its constraints in the functional mode as sign-off read
                                    them (``constraints/inanga_voc.sdc`` resolved);
                                    ``_shift`` for scan shift
``base/inanga_voc.lef``             its abstract: outline, signal pins on M4 and M5, VDD and
                                    VSS on the M9 straps, blockages (section 1.1)
``base/inanga_voc_slow.lib``        its Liberty view at SS in the functional mode, with
                                    sign-off's parasitics of that corner; ``_typical`` at TT
                                    and ``_fast`` at FF; each corner written in an OpenROAD
                                    session of its own (``scripts/block_views.tcl``)
``eco/...``                         the same files of the top in the ECO revision; the tile's
                                    files serve both revisions, since the ECO freezes the tiles
==================================  ===========================================================

The tile's views are the same files in both revisions: the ECO's flow
reads copies of them, and ``make top-eco-frozen-tiles`` holds those copies
and the tile GDS to the base's by SHA-256.

1.1 Views of the top
--------------------

``make block-views`` writes the abstract and the Liberty views of each
revision into ``build/flow/top/block_views`` and
``build/flow/top_eco/block_views``, and ``make handoff`` runs it first.
Each session reads the revision's routed database (``6_final.odb``), the
parasitics that the revision's sign-off run extracted at that corner
(``parasitics/SS.spef``, ``TT.spef`` or ``FF.spef``), the tile's view of
the same corner that the revision's flow read, and
``constraints/inanga_voc.sdc`` in the functional mode with the clock tree
propagated. A missing database or parasitics file stops the target, and
the script has no fallback to estimated parasitics. Only one corner is
loaded in a session, because with several corners loaded the fast view
would carry the slow delays and hide hold misses.

The abstract is 877.896 by 438.920 um. Its signal pins lie on the edges
that the specification assigns, on M5 at the north (AHB-Lite, ``hclk``,
``hresetn``) and south (scan, ``clk``, ``rst_n``) edges and on M4 at the
west (features) and east (PCM) edges. VDD and VSS are pins on the M9
straps. Every layer that holds a shape of the top is blocked over the
whole outline. The top's signals run up to M7 and its grid up to M9, so
M1 to M9 are blocked and nothing can be routed over the block.

The Liberty views hold the setup and hold of each input against ``clk``
or ``hclk``, the clock-to-output delay of each output and the insertion
delay of both clock trees, at the tile's and the top's extracted
parasitics. The table below lists what the views leave to chip
integration.

==============================  ===============================================================
Item                            In the Liberty views
==============================  ===============================================================
Input driver, output load       none; the SDC's BUFx4 driver and port loads are left out, so
                                the integrator's own drivers and loads apply
On-chip variation, uncertainty  not included; the integrator's timing run applies the
                                specification's derating and clock uncertainty
``scan_en``, ``scan_mode``      pins without arcs, since the functional mode holds them at 0
``ahb_haddr[31:20]``,           pins without arcs, since the design does not read them
``ahb_htrans[0]``
``rst_n``                       setup to ``clk`` only, since its hold is not checked
VDD, VSS                        inputs without arcs, as in the tile's views
==============================  ===============================================================

2. How to build
===============

From a clean checkout, with the tools that the README lists::

  make signoff     # tile (three repair rounds), top with six repair rounds,
                   # the ECO, sign-off of each, the project's own checks
  make handoff handoff-manifest   # the top's views (make block-views), then
                                  # the collection and its manifest

``make signoff`` runs for longer than one working session. It runs in
stages, each stamped with the key of the committed content that it read
(``scripts/signoff_all.sh``), and a later ``make signoff`` on the same
build folder goes on from the first stage that is not done; ``make
signoff-stages`` lists them. The stages and their times are in the run
records (``runs/``).

3. State at this commit
=======================

See the README's targets table and state section for the figures, the run
that made each and the commit its flows come from; the open items are
listed there and in ``tb/pending``.

``runs/handoff_manifest.tsv`` lists the 28 files that ``make
handoff-manifest`` collected at the commit that its first line names,
from release run 2 (``runs/release_2.rst``): the tile of record (tile
run 11 with three repair rounds, SIGNOFF PASS), the top of record (the
top with the AHB slave's mend after its six repair rounds, SIGNOFF PASS
with ``--record``) and its ECO revision (``make top-eco`` on that top,
SIGNOFF PASS with ``--record``), each with the parasitics and the
effective SDC of its whole sign-off run and the top's abstract and
Liberty views written from that run's parasitics (407 pins each, VDD and
VSS among them; largest table values 1,287.3, 971.7 and 806.8 ps at SS,
TT and FF for the base revision, 1,295.1, 979.5 and 814.1 ps for the
ECO revision). The open items that concern integration: 25 of the tiles'
input pins read over 320 ps of slew inside the block (``tile_pin_slew``),
and the top's views have not been read into a test top or compared with
flat timing through the block's ports (``block_views``). Release 1.0 is
not recorded.
