.. ===========================================================================
.. design_review.rst  Review findings, fixes and covering checks
.. ===========================================================================

=========================
Inanga-VOC design review
=========================

1. Review
=========

The plan of Inanga-VOC was reviewed against the requirements before design
work began, by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the budgets. The plan was fixed and
the fixed plan was reviewed again. Every finding below held for the plan
it was raised against, and each is fixed as the tables give.

Fixes refer to sections of *Inanga-VOC vocoder block* (spec),
*Inanga-VOC interface* (interface) and *Inanga-VOC implementation*
(implementation). A test named ``test=NAME`` is a run of the top-level
testbench, named by its plusargs. A check that does not exist yet is
marked planned and is listed in ``tb/pending``.

Severity is serious where the block would compute wrong speech, lose or
corrupt data, or miss a target, and lesser otherwise.

2. Findings
===========

The findings of the first review are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The fourth row of a row group reached the stores 16 to 17 cycles
       after its last accumulation, against 14, because the GRU update
       had only two stages.
     - serious
     - Six-stage post-processor, same latency in every layer, request
       raised one cycle early, FIFO bypassed when empty. The fourth row
       is written at cycle 13 (spec 4.5, 5.3).
     - RTL assertion in the tile on every row of every layer, in every
       run, with cycles lost to arbitration taken out.
   * - DR2
     - The drawn byte depended on the order in which logits arrived, so
       the ECO's grant order or a per-beat noise generator changed the
       speech.
     - serious
     - Noise from seed, step, draw, lane and logit index, and ties go to
       the lower index (spec 2.6).
     - Every run compares PCM with the model, ``test=stalls`` with
       uneven tile loads. The ECO revision's runs (planned).
   * - DR3
     - A 16-bit tag could not address weight word 1,535 of tile 5, high
       half.
     - serious
     - 20-bit tag with a 12-bit address field (spec 5.1).
     - ``test=registers`` loads and reads back the first and last word of
       every store of every tile.
   * - DR4
     - A reset of one domain alone corrupted the AHB crossing: the core
       replayed or ran stale commands, and a pointer cleared in flight
       was sampled as a value that never existed.
     - serious
     - Crossing reset by either reset through a handshake, and core-bound
       accesses end in ERROR while the core is in reset (spec 7.2, 7.3).
     - ``test=stalls`` asserts each reset alone in mid-traffic.
       ``test=registers`` asserts each reset and both together in every
       cycle of a crossing transfer at the minimum length.
   * - DR5
     - The first AHB transfer after ``hresetn`` met registers still held
       by a synchronizer and was lost but answered OKAY.
     - serious
     - The ``hclk`` logic resets directly from ``hresetn``, which the
       fabric releases on an ``hclk`` edge (spec 7.2).
     - ``test=registers`` presents a register and a memory access in the
       first cycle after each reset.
   * - DR6
     - SRAM contents survived reset, and lanes not yet started drifted
       through their biases.
     - serious
     - CLEAR after each core reset and before each utterance, and a
       lane-active mask in model and RTL (spec 2.3, 4.6, 6.4).
     - ``test=backtoback``. ``test=stalls`` repeats an utterance after
       ``rst_n`` in mid-utterance. ``test=registers`` leaves data in the
       stores for the clear to remove.
   * - DR7
     - From a random start, a pointer behind a closed clock gate kept its
       value through reset and random beats were broadcast.
     - serious
     - Every clock-gate wrapper opens its gate while its domain's reset
       is asserted (implementation 3.4).
     - Every run from random register values, and sign-off's
       gate-level runs from random starts.
   * - DR8
     - Four chains of 1,000 flops could not hold a tile's 5,186 flops.
     - serious
     - Eight chains of at most 1,000 flops a tile (implementation 6.1,
       interface 1.1).
     - Scan shift simulation through every chain (``make scan-shift-tile``,
       ``make scan-shift-top``), and the CI floorplan and scan check of
       chain count and length.
   * - DR9
     - Scan flops alone took 1,892 um2 of 3,100 um2 of cells, so a
       171 by 168 um tile started at 58 to 60.5%.
     - serious
     - About 4,000 um2 of cells, a tile of about 176 by 173 um and a top
       of about 756 by 378 um. The outline is set from the first
       synthesis with W = H + 3 um (implementation 1.1, 2.1).
     - CI floorplan check of 56% starting utilization, 2:1 top and
       channel widths.
   * - L1
     - A registered request cannot see a grant in flight, so a tile's
       last beat earned an empty grant.
     - lesser
     - The tile lowers its request when a grant in flight covers its last
       beat (spec 5.3).
     - RTL assertion that every grant finds a beat, in every run.
   * - L2
     - Bus writes met sequencer reads on single-port stores.
     - lesser
     - Fixed port order in which the read waits, and the conditioning
       outputs in a store of their own (spec 4.2, 4.6).
     - ``test=workload`` against the model, and an RTL assertion on the
       post-processor's reads.
   * - L3
     - The output FIFO could overflow with six rows in the post-processor.
     - lesser
     - The MAC array stalls first, counting those rows (spec 4.4).
     - ``test=stalls`` with PCM held back at random,
       and an RTL assertion on FIFO overflow.
   * - L4
     - Memory accesses during a step, unmapped addresses and sub-word
       writes had no defined answer.
     - lesser
     - ERROR, decided on the ``hclk`` side (interface 2, 4, 5.1).
     - ``test=registers``.
   * - L5
     - Scan shift could write the stores.
     - lesser
     - The SRAM wrappers hold ``ce_in`` low in scan mode
       (implementation 6.2).
     - ``test=registers`` writes all 104 macros in scan mode and reads
       them back unchanged; the scan shift simulation fails on any SRAM
       clock edge with ``ce_in`` high.
   * - L6
     - The ECO rule did not say how several full tiles share, nor how old
       the level is.
     - lesser
     - Such tiles share by the same rotating priority, and the level is
       one cycle old (spec 5.4, implementation 7).
     - The ECO revision's runs (planned).
   * - L7
     - The request to grant loop might not keep a fixed 150 ps of slack.
     - lesser
     - Reserve of the ECO arbiter's measured extra delay plus 30 ps, held
       by a flow-only constraint (implementation 5.4).
     - Base top's routed timing at SS.
   * - L8
     - The PCM unfolder could request more ring reads than its FIFO held.
     - lesser
     - A group is requested only when the FIFO has room, and a ring word
       holds one sample (spec 4.2, 6.3).
     - ``test=stalls`` and ``test=backtoback`` with
       random and held ``pcm_tready``.
   * - L9
     - The feature and PCM port registers stand 700 um apart and must
       both lie within sign-off's window of the mean clock arrival.
     - lesser
     - Clock entry at the middle channel and equal tree paths to both
       ends of the spine (implementation 3.1, 3.2).
     - Sign-off clock check of port registers.
   * - L10
     - Scheduler control on separate wires would overfill the spine
       (about 280 wires on about 440 tracks).
     - lesser
     - Commands travel as bus beats, so ``ctl_*`` and ``sts_*`` stay
       within 8 wires a tile (spec 4.7, implementation 2.3).
     - Top's global route congestion report.

The findings of the review of the fixed plan are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The clear for the next utterance erased samples in the rings that
       the PCM unfolder had not yet read.
     - serious
     - The next utterance starts only after the unfolder has received
       the last ring read of the previous one (spec 3).
     - ``test=backtoback`` with slow PCM across the boundary.
   * - R2
     - Context samples were undefined for lanes that stand at different
       steps of the wavefront.
     - serious
     - Context index rule by ring, lane and delay (spec 2.4).
     - Every run against the model, ``test=workload`` first.
   * - R3
     - A memory write answered OKAY could land in a running step.
     - serious
     - The ``hclk`` side closes the memory window and sends a fence
       before the scheduler leaves idle (spec 7.4, interface 5.1).
     - ``test=backtoback`` posts memory writes right behind ``ENABLE``.
   * - R4
     - ``hresetn`` alone could clear the write pointer while the core
       read it, so the core ran an old command.
     - serious
     - Reset handshake that never clears a pointer while the far side
       can read it (spec 7.3).
     - ``test=registers`` (reset at every cycle of a crossing transfer)
       and ``test=stalls`` with ``hresetn`` alone.
   * - R5
     - The ECO slack reserve covered few request-to-grant pairs and none
       of the level-to-grant paths.
     - serious
     - Reserve on all 64 pairs, and ``rb_level`` registered beside the
       arbiter with its path bounded, both by flow-only constraints
       (implementation 5.4).
     - Base top's routed timing at SS, and the ECO revision's sign-off.
   * - R6
     - Nothing ended an utterance, and ``feat_tlast`` had two meanings.
     - serious
     - ``feat_tlast`` only on the fifth beat of the last frame. On any
       other beat it is ignored and sets ``TLAST_ERR`` (spec 6.1).
     - ``test=backtoback`` (``feat_tlast`` on beats 2 and 4, and at the
       end of each utterance).

3. Closure findings
===================

The findings below came from the sign-off runs of the laid-out levels
rather than from the plan. Each row gives the run or test that covers it,
and a finding that is still open is listed in ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - The top's floorplan put the sampler, the scheduler and the core
       registers in the north margin, a tile row away from the broadcast
       register, with no site on the way: wires of 212 um on M7 in one
       stage, 51 setup misses (-49.1 ps) and 33 slew misses at SS (top
       run 16).
     - serious
     - The sampler's first stage registers the beat raw, and repeater
       bays halfway up the channels beside the north row take one
       repeater for each net that crosses it (implementation 2.5 to 2.7).
     - Sign-off of top run 17; ``make trace-compare`` for the RTL change.
   * - CR2
     - The tile's tree spreads its registers' clocks over 100.5 ps at SS
       on its own, so the flat spread across tiles and top is 108.3 ps.
       Registers behind delay buffers that the tree builder put ahead of
       some clock gates arrive last.
     - serious
     - The tile's third repair round takes out the two delay buffers whose
       registers all arrive late and feeds two late leaves from a buffer
       of their own (implementation of the repair round, section 2): the
       tile's own spread 74.1 ps in sign-off, flat spread 95.0 ps at SS and
       70.1 ps at FF.
     - Sign-off of tile run 11 after its third round; ``make clock-skew``
       on it and top run 17 (``runs/tile_route_5.rst``).
   * - CR3
     - Flat hold at SS inside the tiles is +1.0 ps, while the ECO revision
       freezes the tiles.
     - lesser
     - The third round keeps 8 ps of setup and 5 ps of hold margin inside
       the tile on sign-off's parasitics: setup +16.5 ps at SS, hold
       +5.3 ps at FF in the tile's sign-off.
     - Sign-off of tile run 11 after its third round; ``make flat-timing``
       at SS and FF.
   * - CR4
     - Mutants survive that one added run or a tile-level testbench
       would kill (lane-2 scale copy, fetch grant select, operand hit,
       command decode and others).
     - lesser
     - A bench run with the small case, and the tile's own testbench
       driving legal sequences that the top never makes.
     - Sign-off mutants at both levels.
   * - CR5
     - The top of record was not what ``make signoff`` rebuilds: a repair
       round outside the flow, runs on changed thread counts.
     - serious
     - Both levels pinned to their thread counts in the makefiles; the
       top's repair round joins ``make top`` (routing only its touched
       nets, held routing a session at a time). ``make signoff`` runs in
       stages that a later session resumes, each stamped with the key of
       the committed content that it read, since the whole rebuild takes
       longer than one working session. Open: the top of record, run 17,
       predates the round and the tile's third round, and no ``make
       signoff`` from a clean checkout has finished (``tb/pending``,
       top_rebuild).
     - Top run 17 and its repair round (``runs/top_route_7.rst``).
   * - CR6
     - The SLVT figures came from tile run 7 and top run 4, and the bench
       took more than its 40 s.
     - lesser
     - SLVT share measured again on the runs of record; bench time listed
       open (``tb/pending``, bench_time).
     - ``make slvt-share``; ``tb/run_bench.sh``.
   * - CR7
     - Routing only the touched nets, with every other net held as a
       special wire, leaves rule markers that the router does not report:
       it keeps a routed net's spacing from held metal but not the
       end-of-line and corner rules. Sign-off's routing check found 62
       markers on the top's repair round and 59 on the ECO.
     - serious
     - Sessions of their own after each held routing run the router's
       rule check around the nets routed since the last check; a marker
       between a routed net and another sends the routed net back without
       wires and keeps its spot out of the next routing
       (``flow/route_unrouted.tcl``, ``flow/route_held.tcl``).
     - The top's repair round on run 17 (``runs/top_route_8.rst``) and the
       ECO on its result (``runs/top_route_9.rst``, 36 sessions); sign-off's
       routing check passes on both.
   * - CR8
     - The router's rule check over the whole top takes 32 GB; beside a
       sign-off run a check was ended by the out-of-memory killer.
     - lesser
     - The check runs in windows of 110 um where the nets routed since
       the last check reach, a marker found twice counted once (at most
       9.4 GB).
     - The second repair round on the top of record; the same 23 markers
       as one box on the ECO's whole list (``runs/top_route_9.rst``,
       section 2).
   * - CR9
     - A bay repeater's nets, routed from the spine up the middle channel,
       ran about 100 um on M3 and 30 to 60 um on M2: the second repair
       round traded the top's 5 slew pins for 11 others at the bays and on
       long M7 nets near the limit.
     - serious
     - A slew pin's net that a bay drives or loads, or that runs 100 um
       on M7, is routed at twice the width and spacing on M3 to M8 in
       place of a new bay; weak drivers are sized up.
     - The first form of a third repair round (``runs/top_route_9.rst``,
       section 4): 11 slew pins to 4, the 199 um net down the middle
       channel still on M3 (443.6 ps). The third round of record
       (``runs/top_route_10.rst``) routes such nets on M5 and up: no slew
       pin over the limit.
   * - CR10
     - Each repair round repaired setup and hold broadly and rerouted the
       nets of every cell next to a changed one (1,183 to 6,109 nets); the
       global router put rerouted long nets back on M2 and M3 (three 205 um
       beat nets went from M7 to M3: setup -53.5 ps, 586.7 ps of slew), and
       the worst of the 64 beat bits moved from round to round. A delay
       buffer's hold cost was read on estimates (21.7 ps at FF once
       extracted).
     - serious
     - The third round leaves setup to the layers and the tap delays: the
       nets of paths within the setup margin that run far on M2/M3, the
       widened slew nets and every rerouted net that ran 50 um on M5 to M7
       take the clock nets' layer range (M5 and up) in global routing; the
       earliest tap is lifted as a whole where the hold of paths from
       outside it keeps 18 ps a buffer.
     - The third repair round (``runs/top_route_10.rst``): sign-off of the
       top of record; flat core skew 95.9 ps at SS.
   * - CR11
     - The widened nets broke M7.W.3 at their short M7 jogs (twice the
       minimum width, an even multiple), and the widening setting of the
       second round (M3 to M8) had never taken effect: the rule in the
       database was the first round's, on M7 and M8 alone. Widening M3 to
       M6, at any factor, gave the router RECTONLY markers at the widened
       nets' via stacks that its sessions did not clear.
     - serious
     - The widening rule is set once for every round, on M7 and M8 alone,
       with twice the spacing and M7 at its minimum width
       (``REPAIR_WIDE_WIDTHS``); a rule of another name in the database
       hands its nets to it.
     - Three attempts and the round of record (``runs/top_route_11.rst``);
       whole sign-off of the top of record.
