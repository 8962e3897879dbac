.. ===========================================================================
.. top_route_6.rst  Top run 17: sampler input stage, repeater bays
.. ===========================================================================

==================================================
Top run 17: sampler input stage, repeater bays
==================================================

Top run 17 acts on the setup and slew misses of top run 16
(``top_route_5.rst``). It runs the whole top flow again from synthesis
(``make top``, eight threads on cores 0 to 7), on the views and GDS of
the tile of record (tile run 11 with its two repair rounds).

1. Cause
========

Every one of run 16's 51 setup misses ran from ``u_bus_centre/centre``
through 212 um of M7 across tile 0 into the sampler's beat decode and
noise hash, and the worst ended in one stage of 183 ps::

     1   58.4   15.2   41.2 1020.8 v wire2189/Y (BUFx16f_ASAP7_75t_R)
     3    7.4   34.5  183.4 1204.2 v wire2188/Y (BUFx16f_ASAP7_75t_SL)
     ...  seven gates of decode and hash, 287 ps ...
                         -49.1   slack (VIOLATED)

In sign-off's extraction that wire carries 2,844 ohm and 56 fF, about
twice the capacitance of the flow's M7 estimate. Over a tile the top
routes on M7 alone and has no site for a repeater, and of the 441 nets
that cross a tile row, 82 end in more than 320 ps of slew at SS. The
sign-off misses of run 16 all lay on nets between the spine and the north
margin.

2. Changes
==========

* RTL: the sampler's first stage registers the beat's bits raw, and the
  decode and hash run from those registers in its second stage. The port
  trace of every bench run is identical to that of the frozen RTL
  (``make trace-compare``, five runs).
* Floorplan: repeater bays of 16 um of rows and taps halfway up the three
  channels beside the north tile row, and one BUFx12f repeater for each
  net that crosses the middle of that row (``flow/top/bays.tcl``), in the
  bay that adds the least horizontal wire.

3. Trials
=========

Each trial ran from the first legalization through the tree to global
route; the table gives the bay settings and what global route found.

=====  =========================================  ==========  =================  ================
Trial  Bays                                       Repeaters   Tree, setup (est.)  Global route
=====  =========================================  ==========  =================  ================
1      both rows, 120 a bay                       453         -25.4 ps           25 overflow
2      both rows, 100 a bay                       453         -271.0 ps          (stopped)
3      north row, 120 a bay                       313         -30.1 ps           12 to 219 overflow
4      north row, 120 a bay, 40 a side, 150 um    140         -31.9 ps           no overflow
=====  =========================================  ==========  =================  ================

The overflow of trials 1 and 3 lay in one gcell column of the spine just
east of the middle channel, beside the centre, where the OR tree and the
broadcast already fill the horizontal tracks: 60 of the middle bay's
nets came from pins east of it. With 100 a bay, nets went to bays 200 um
away (centre to core registers through the east channel, -271.0 ps).
Trial 4 lets at most 40 nets reach a bay along the spine from one side,
and leaves a net over its tile where a bay would add more than 150 um.

Global route's repair stopped once on a net whose only load was a held
repeater (RSZ-3006); the repeaters are now released before global route.
After that repair, setup on global-route parasitics was +0.2 ps, with 127
slew buffers and 195 hold buffers.

4. Stage times
==============

The stages ran on eight threads pinned to cores 0 to 7, beside other
jobs on the remaining cores. The table gives the wall time of each.

=========================================  ==========
Stage                                      Time
=========================================  ==========
synthesis                                  0.4 min
floorplan                                  1 min
placement, the bays, placement repair      4 min
tree and its repair (without reports)      6 min
global route with its repair               9.4 min
detailed route (0 violations, 16.1 GB)     93.6 min
fill, final report, GDS                    11 min
=========================================  ==========

Detailed route took 46 minutes for its first pass against 29 in run 16,
with the trace comparison, the function checks and an ECO trial running
on the other cores.

5. Sign-off
===========

The whole sign-off with ``--record`` (``build/signoff/top_r17``) ran its
checks up to power, and was then ended by the machine's out-of-memory
killer (a 15.4 GB sign-off process, while a CI run and an ECO trial ran
beside it), so it recorded no verdict and no figures. The checks that it
judged:

=============  =====================================================
Check          Result
=============  =====================================================
lock, size,    pass
structure,
design, equiv,
placement,
crossings,
parasitics
electrical     15 slew pins over 320 ps at SS (33 in run 16), worst
               wire1327/A 403.1 ps
slack          setup -31.5 ps at SS, 6 endpoints, TNS -121.7 ps (run
               16: -49.1 ps, 51); hold -9.0 ps at SS, one endpoint
corners,       pass
bench, grid,
clocks,
constrained,
exceptions,
sdc, coverage,
macros,
gatesim, power
=============  =====================================================

The worst setup path runs from the frame buffer's ``advance`` register
through its beat select, the scheduler's source mux in the north margin
and a bay repeater back to ``u_bus_centre/top_beat``::

     1   42.4   18.9   31.4  912.0 v u_scheduler/wire842/Y (BUFx12f_ASAP7_75t_SL)
     1   18.0   23.7  100.0 1012.0 v u_scheduler/wire841/Y (BUFx12f_ASAP7_75t_SL)
     1   15.6   22.9  132.2 1496.7 v bay_repeater_north_25/Y (BUFx12f_ASAP7_75t_R)
                          -31.5   slack (VIOLATED)

The hold miss is ``scan_in[70]`` to a scan input of ``u_bus_centre/centre``:
the flow's SDC leaves the scan ports free, so its hold repair did not see
the port. IR drop, DRC, LVS, routing and levels were run again on their own
(``--only``, ``build/signoff/top_r17_rest``), see section 6.

Flat, with the tile of record (``make clock-skew flat-timing``): core skew
115.7 ps at SS (108.3 ps with run 16) and 90.5 ps at FF. The top's own
registers now spread 76.9 ps: the sampler's tap arrives at 513 ps once
routed, 7 ps before the earliest tile register, while the flow's estimate
had the taps in line. Flat timing at SS: setup -31.5 ps and hold -11.7 ps,
both at the top's endpoints above; at FF setup +224.1 ps and hold +1.1 ps.
SLVT share (``make slvt-share``): tile 19.55%, top 27.54%, all 19.92%.

6. IR drop, DRC, LVS, routing and levels
========================================

These checks ran on their own after the whole run was ended
(``signoff run --only ir,drc,lvs,routing,levels``). The table gives what
had ended when this record was written.

========  ===================================================
Check     Result
========  ===================================================
lvs       pass (metal and vias traced to the cells' pins)
ir        pass, VDD 1.50%, VSS 1.64% (limit 2%)
routing   pass
drc       not ended, so unchecked on run 17
levels    not ended, so unchecked on run 17
========  ===================================================
