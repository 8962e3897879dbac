.. ===========================================================================
.. top_route_1.rst  First routing of inanga_voc, through overflow
.. ===========================================================================

======================================
Top run 5: routing through the overflow
======================================

The top with the clock tree of run 4 (``top_cts_1.rst``) was routed on M2
to M7 with the tile's views from the tile's tree (the routed tile's views
came later, see ``tile_route_1.rst``).

1. Global routing
=================

The stock global route did not converge. After ten rounds it kept an
overflow of 62,962 gcell edges, 39,531 of them on M2, while only 11.6%
of the resources were in use::

   Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
   M2     1350948   242335  17.94%     8 /  1 / 39531
   M3     1576726   217760  13.81%     1 /  9 / 8967
   M4     1246829   154091  12.36%     9 /  1 / 11031
   M7      779223    15615   2.00%     0 /  2 / 16
   Total  6870117   796306  11.59%    25 / 20 / 62962

The overflow is local rather than a shortage of tracks over the whole die.
The congestion report names horizontal gcell edges of zero capacity at the
edges of the tiles and in the spine, on nets of the scheduler, the sampler
and the transmit beats (``tile_tx_data``, ``source_data``). Two causes are
to be checked next: the unit regions of ``flow/top/regions.tcl`` may pack
the top's cells too densely beside the spine, and the OR stages of the
beats may not stand at their columns as the plan places them
(implementation 2.3), so that every tile's beat runs the length of the
spine. Neither was measured in this run. M7 carries 2% of the wire.

The stock step stops on overflow in its incremental rounds, which take no
``-allow_congestion``. ``flow/top/global_route_dirty.tcl`` routes once
with the overflow allowed and writes the guides, with the repair rounds
left out (``TOP_ROUTE_DIRTY=1``), so that the run reaches a routed
database and a GDS for sign-off to count.

2. Detailed routing
===================

The first pass of the detailed router left 420,696 violations, most of
them shorts (161,000, up to 39,477 on M6) and end-of-line keep-outs;
the second pass came down to about 313,000. The run was stopped there
(``DETAILED_ROUTE_END_ITERATION = 1``).

3. Next
=======

- Measure where the OR stages of the transmit beats and the top's units
  stand, and the cell density beside the spine; give the OR stages
  regions at their columns if they are not there.
- Judge the result at global routing, and start detailed routing only
  with no overflow.
