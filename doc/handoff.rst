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
``eco/...``                         the same files of the top in the ECO revision; the tile's
                                    files serve both revisions, since the ECO freezes the tiles
==================================  ===========================================================

The tile's views are the same files in both revisions: the ECO's flow
reads copies of them, and ``make top-eco-frozen-tiles`` holds those copies
and the tile GDS to the base's by SHA-256.

2. How to build
===============

From a clean checkout, with the tools that the README lists::

  make signoff     # tile (three repair rounds), top with three repair rounds,
                   # the ECO, sign-off of each, the project's own checks
  make handoff handoff-manifest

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

``runs/handoff_manifest.tsv`` was written by ``make handoff-manifest`` on
the levels of record at the commit that its first line names: the tile
of record (tile run 11 with three repair rounds, SIGNOFF PASS), the
earlier top of record (top run 17 with its first repair round and
rule-check sessions) and its ECO (``runs/top_route_9.rst``), with the
parasitics and SDC of their whole sign-off runs. Neither of those top
revisions signed off, so those files are a preview of the hand-off, not a
release.

The top of record is now top run 17 with three repair rounds, SIGNOFF
PASS in a whole run with ``--record`` (``runs/top_route_11.rst``). The
ECO revision on it had not finished its rule-check sessions at this
commit, and ``make handoff`` needs both revisions, so the manifest has
not been written again. ``make signoff`` runs in stages that a later
session resumes; its first run from a clean checkout (release run 1) had
not finished, and release 1.0 is not recorded.
