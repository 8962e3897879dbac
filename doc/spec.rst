.. ===========================================================================
.. spec.rst  Inanga-VOC datasheet and implementation plan
.. ===========================================================================

=========================
Inanga-VOC vocoder block
=========================

1. Design
=========

Inanga-VOC generates 16-bit speech at 24 kHz from acoustic frames. The
sample stream is folded into eight interleaved subtensors: sample *t*
belongs to subtensor *t* mod 8 and is its element *t* div 8. Subtensor *k*
runs eight steps behind subtensor *k* - 1, so one step advances all eight
subtensors and yields eight samples. A step evaluates four INT8
block-sparse layers batched over the eight subtensors: a conditioning layer,
a GRU, a coarse softmax layer and a fine softmax layer.

The block has two hardened levels. The tile (``voc_tile``, 13 SRAMs) is
built once and placed eight times; tile *k* owns subtensor *k*'s fold ring
and a row slice of every layer. The top (``inanga_voc``) holds the result
bus centre, the wavefront scheduler, the sampler, the frame buffer, the PCM
unfolder and the AHB-Lite slave. The core runs at 983.04 MHz (1017.25 ps),
40 times the 24.576 MHz audio master. With ``LANES`` = 4, and the same
number of weight words of each layer in every tile, a step takes at most
12,000 cycles, 27 times real time. A layer lasts as long as the tile with
the most words in it.

2. Model
========

2.1 Numbers
-----------

Every weight, activation and vector element is a signed 8-bit integer.
Accumulators are 25 bits wide and wrap in two's complement. A row of at most 1,023 blocks cannot
overflow. The helper functions below are used
throughout.

.. code-block:: text

   sat8(x)      = min(max(x, -128), 127)
   rsr(x, s)    = floor((x + 2^(s-1)) / 2^s) for s > 0, and x for s = 0
   requant(a)   = sat8(rsr(a * scale, shift))
   relu(q)      = max(q, 0)
   sig(q)       = min(max(128 + 4q, 0), 255)        unsigned, 1/256 units
   tanh8(q)     = min(max(8q, -127), 127)           1/128 units

``scale`` (4 bits, unsigned) and ``shift`` (5 bits) are set for each layer
in registers (section 8). Requantized values are read as fixed point with
four fraction bits, so ``sig`` and ``tanh8`` are linear between -2 and 2 and
between -1 and 1. These two functions are the activation tables of the
block and are built as fixed logic.

2.2 Layers
----------

The table below gives the four layers. Each output row is computed for all
eight subtensors at once.

=============  ==================================  ========  ===========
Layer          Inputs                              Outputs   Activation
=============  ==================================  ========  ===========
conditioning   64 context, 80 features, constant   256       ReLU
GRU            256 conditioning, 512 hidden        512       GRU update
coarse         512 hidden, constant                256       none
fine           512 hidden, coarse byte, constant   256       none
=============  ==================================  ========  ===========

A layer's input is a vector of columns (section 4.3). Row *r* of a layer
accumulates the product of each weight with the column it names. Biases
are weights on the constant column, whose value is 127.

For the GRU, hidden unit *u* has four rows: ``r``, ``z``, ``n_in`` (input
part of the candidate) and ``n_hid`` (hidden part). With the four
requantized sums ``qr``, ``qz``, ``qi`` and ``qh`` and the previous state
``h_prev`` of unit *u*, the new state is:

.. code-block:: text

   r    = sig(qr)
   z    = sig(qz)
   rn   = sat8(rsr(r * qh, 8))
   n    = tanh8(sat8(qi + rn))
   h    = sat8(n + rsr(z * (h_prev - n), 8))

The conditioning output is ``relu(requant(acc))``, and the logits of the
coarse and fine layers are ``requant(acc)``.

2.3 Lanes and the wavefront
---------------------------

An utterance of *M* frames has *N* = 30 *M* elements in every subtensor.
It takes *N* + 56 steps, numbered *s* = 0 to *N* + 55 from the start of
the utterance. An utterance holds at most 2,000 frames, so every step
number fits in 16 bits. At step *s* subtensor *k* computes its element
*n* = *s* - 8 *k*, and lane *k* is active when 0 <= *n* < *N*. Every value
that a step produces for an inactive lane is zero: layer outputs, hidden
state, context, features, logits and drawn bytes. The hidden state of every
lane is zero at step 0.

2.4 Context
-----------

The context holds eight delays of each of the eight fold rings (64
columns). Column 8 *j* + *d* - 1 holds ring *j* at delay *d* (1 to 8).
For lane *k* at step *s* it reads ring element

.. code-block:: text

   m = s - d - 8 * max(j, k - 1)

which is the *d*-th newest element of ring *j* for rings at or behind lane
*k* (its own ring gives elements *n* - 1 to *n* - 8), and elements *n* + 7
down to *n* of the rings ahead of it, which lie in the future context that
the lag provides. The value is the coarse byte of that sample as a signed
integer (the high byte of the 16-bit sample). It is zero when lane *k* is
inactive, when *m* < 0, or when ring *j* has not written element *m* in
this utterance (which happens only after ring *j* has ended).

2.5 Features
------------

A frame has 80 features and covers 240 samples, which is 30 elements of
every subtensor. Element *n* of every subtensor uses frame *n* div 30 of
its utterance. Feature column *e* for lane *k* at step *s* is feature *e*
of frame (*s* - 8 *k*) div 30, or zero when the lane is inactive.

2.6 Sampling
------------

The sampler draws one byte for each active lane in each of two draws: the
coarse byte *c* from the coarse logits, then the fine byte *f* from the
fine logits. It takes the Gumbel-max of the 256 logits:

.. code-block:: text

   byte = argmax over i of (logit[i] + G[u(seed, s, draw, k, i)])

with ties going to the lower index *i*. ``draw`` is 0 for coarse and 1 for
fine, *k* is the lane and *i* the logit index. The noise index is

.. code-block:: text

   x0 = seed ^ {s[15:0], i[7:0], 4'b0000, draw, k[2:0]}
   xs(x): x ^= x << 13 ; x ^= x >> 17 ; x ^= x << 5     (32-bit)
   u  = xs(xs(x0))[31:26]

and G[u] = round(16 ln(1 / ln(64 / (u + 0.5)))), which is the table below
(u = 0 to 63, in rows of 16).

.. code-block:: text

   -25 -21 -19 -17 -16 -14 -13 -12 -11 -10  -9  -9  -8  -7  -6  -6
    -5  -4  -3  -3  -2  -1  -1   0   1   1   2   3   3   4   5   6
     6   7   8   8   9  10  11  12  13  13  14  15  16  17  18  19
    21  22  23  24  26  28  29  31  33  36  39  42  46  52  60  78

Because the noise depends only on these indices, the drawn byte is
independent of the order in which logits arrive. The 16-bit sample of lane
*k* is ``{c ^ 8'h80, f}``, that is (*c* - 128) * 256 + *f* in two's
complement. The fine layer's coarse column (``s0`` word 145) holds, in byte *k*,
``c ^ 8'h80`` of lane *k* read as a signed byte. An inactive lane draws *c* = *f* = 0 and its coarse column is
zero.

2.7 Output order
----------------

Sample *t* = 8 *n* + *k* is element *n* of ring *k*. The PCM port sends
samples in order of *t*, from *t* = 0 to 8 *N* - 1 of each utterance, and
the utterances in the order of their frames.

3. Step sequence
================

The scheduler runs each step as the sequence below. Each phase after the
first waits until every tile has finished the previous phase and its last
beat has been written (a barrier).

======  ==========================================================
Phase   Action
======  ==========================================================
1       ``STEP`` command: step number and active-lane mask
2       ``CONTEXT`` command, 64 context words from the tiles, and
        80 feature words from the frame buffer
3       ``LAYER`` 0, conditioning, 256 rows to every tile
4       ``LAYER`` 1, GRU, 512 rows to every tile
5       ``LAYER`` 2, coarse, 256 logits to the sampler, then the
        coarse byte word to every tile
6       ``LAYER`` 3, fine, 256 logits to the sampler
7       ``SAMPLE`` command with the fine bytes: each active tile
        writes its sample to its ring
======  ==========================================================

Between steps, and while the scheduler waits, it issues ring reads for the
PCM unfolder, never inside a step's phases. The scheduler clears the
stores after each core reset and again before the first step of each
utterance
(``CLEAR``, section 4.6).

A step *s* starts only when all of the following hold:

- the previous step has ended;
- the frame (*s* div 30) has fully arrived, or the utterance's last frame
  has arrived and *s* >= *N*;
- *s* < *G* + 256, where *G* is the number of groups that the PCM unfolder
  has read, so that ring 0 never overwrites an unread element.

An utterance starts when ``CTRL.ENABLE`` is set, the scheduler is idle, the
first frame of the utterance has fully arrived and the PCM unfolder has
received the last ring read of the previous utterance. Its start closes the
memory window (section 7.4). The scheduler returns to idle, and reopens the
window, after the last step of the utterance and the last ring read.

4. Tile
=======

4.1 Units
---------

The tile contains the units below.

===================  =====================================================
Unit                 Function
===================  =====================================================
weight sequencer     walks the weight words of a layer, splits the blocks
                     and issues vector reads
MAC array            4 rows by ``LANES`` lanes of 8x8 multiply and 25-bit
                     accumulate
accumulator banks    four banks of 4 rows by 8 subtensors
post-processor       six stages, 8 lanes wide, one row a cycle
output FIFO          8 beats, bypassed when empty, reports its level
bus interface        request, grant, transmit and receive registers, and
                     the write decode to the stores
context reader       reads the fold ring and forms one context word a
                     delay
===================  =====================================================

4.2 Memories
------------

All memories are single-port ASAP7 fakeram macros, each behind a wrapper.
Read data is valid in the cycle after the read, and every write is a whole
word. The table below gives the stores of one tile and their codes, which
the bus uses.

====  ===========  ===================  ====================================
Code  Store        Macro                Contents
====  ===========  ===================  ====================================
0     ``h0a``      fakeram_256x64       hidden buffer 0, units 0 to 255
1     ``h0b``      fakeram_256x64       hidden buffer 0, units 256 to 511
2     ``h1a``      fakeram_256x64       hidden buffer 1, units 0 to 255
3     ``h1b``      fakeram_256x64       hidden buffer 1, units 256 to 511
4     ``s0``       fakeram_256x64       context, features, constant, coarse
5     ``s1``       fakeram_256x64       conditioning outputs
6     ``ring``     fakeram7_256x32      fold ring of subtensor *k*
--    weights      6 x fakeram_256x128  1,536 weight words
====  ===========  ===================  ====================================

A vector word holds one element for all eight subtensors: byte *k* (bits
8 *k* + 7 to 8 *k*) belongs to subtensor *k*. Hidden buffer *s* mod 2
holds the state before step *s*, and the GRU of step *s* writes buffer
(*s* + 1) mod 2. Store ``s0`` holds the context in words 0 to 63 (word
8 *j* + *d* - 1), the features in words 64 to 143, the constant (127 in
every byte) in word 144 and the coarse byte word in word 145. Words 146 to
255 are unused and stay zero. A ring word holds one 16-bit sample in bits
15 to 0, with bits 31 to 16 zero unless a memory window write has set
them; element *n* is at word *n* mod 256.

4.3 Weight words and columns
----------------------------

Weights are stored as 4x1 blocks: four rows of one column. A 128-bit weight
word holds three blocks and two flags, as the table below gives.

=========  ============================================================
Bits       Field
=========  ============================================================
31:0       block 0 weights, row *i* in bits 8 *i* + 7 to 8 *i*
41:32      block 0 column
83:42      block 1 (weights in 73:42, column in 83:74)
125:84     block 2 (weights in 115:84, column in 125:116)
126        end of run
127        end of layer (set only together with end of run)
=========  ============================================================

A run is the sequence of words that accumulate one bank. A row group of the
conditioning, coarse and fine layers is one run. A GRU row group (four
hidden units) is four runs, in the order ``r``, ``z``, ``n_in``, ``n_hid``.
Each tile's weight memory holds, from word 0, the conditioning layer (8 row
groups), the GRU (16 row groups), the coarse layer (8) and the fine layer
(8), with the end-of-layer flag on the last word of each. A block whose
weights are all zero fills unused slots. Row *i* of row group *g* in tile
*k* is output row 32 *k* + 4 *g* + *i* of the conditioning, coarse and fine
layers, and hidden unit 64 *k* + 4 *g* + *i* of the GRU.

A 10-bit column selects a vector word as the table below gives. The
conditioning layer must not name ``s1`` (columns 512 to 767), which it
is writing, and the result of such a weight is undefined. ``s0`` word 145
holds the coarse byte word of the previous step (zero at step 0) until the
coarse draw of the step writes it, so the coarse layer sees the previous
step's and the fine layer this step's. A weight memory that breaks the
layout of this section gives undefined results. The hidden
buffer is buffer *s* mod 2 for the conditioning layer and the GRU, and
buffer (*s* + 1) mod 2, the state just computed, for the coarse and fine
layers.

===========  ====================================
Column       Vector word
===========  ====================================
0 to 255     hidden buffer, store *a*, word *col*
256 to 511   hidden buffer, store *b*, word *col* - 256
512 to 767   ``s1``, word *col* - 512
768 to 1023  ``s0``, word *col* - 768
===========  ====================================

4.4 MAC array and banks
-----------------------

A block takes 8 / ``LANES`` cycles: each cycle multiplies the four weights
with ``LANES`` subtensor bytes of the block's vector word and adds the
products to the accumulators of its bank. The first block of a run writes
the products without adding. Runs use banks 0, 1, 2, 3 in turn; a GRU row
group uses all four banks (``r``, ``z``, ``n_in``, ``n_hid``). A run's first
accumulation into a bank waits until the post-processor has read all four
rows of that bank. The MAC array also stalls when the output FIFO could
overflow, counting the rows already in the post-processor.

4.5 Post-processor and latency
------------------------------

When a run ends a row group, the post-processor reads the group's four rows
one a cycle. The GRU's stages also read the previous state of each unit
from hidden buffer *s* mod 2. The table below gives, for the first and the
fourth row of a row group, the cycle at whose end each stage is registered,
counted from the last accumulation. Other layers pass the GRU stages as
delay registers, so every layer has the same latency. The tile raises its
request one cycle before the first row leaves the post-processor.

=========================================  =========  ==========
Stage                                      First row  Fourth row
=========================================  =========  ==========
last accumulation                          0          0
requantize (2 stages)                      2          5
``r`` times ``n_hid`` part                 3          6
add ``n_in`` part, saturate, tanh          4          7
``z`` blend with the previous state        5          8
round, saturate, lane mask                 6          9
request registered at 5, grant             6          9
transmit port register                     7          10
centre register                            8          11
tile receive register                      9          12
vector store write                         10         13
=========================================  =========  ==========

The last accumulation of every hidden unit reaches all eight vector stores
within 14 cycles when the bus is free. The one spare cycle is assigned to
no stage: it is held in reserve, and any later change must keep the
per-cycle trace at the ports unchanged.

4.6 Store port order
--------------------

Each vector store has one port. In a cycle its users are served in the
order: clear, bus write, post-processor read, read request, sequencer read.
A user that loses waits until it is served. The ring's users in the same
order are: clear, bus write (model load), the ``SAMPLE`` write, the context
reader, ``RING_READ`` and read requests. The weight stores are written by
WGT beats and read by read requests only while the scheduler is idle, and
by the sequencer only during a layer, so those never meet. No store beat
reaches a tile during ``CLEAR`` because the scheduler waits for its
barrier. ``CLEAR`` writes zero to every word of
the six vector stores and the ring, all in parallel (256 cycles), then
writes the constant word, and resets the ring's element count.

4.7 Commands and status
-----------------------

The tile receives the scheduler's commands as bus beats (section 5.2) and
reports on ``sts_busy``. ``sts_busy`` is registered, rises no later than
the second cycle after the command beat is in the receive register, and
falls once the tile has sent its last beat for that command and has no work
left. ``ctl_id`` gives the tile its number and is constant. Every tile
port is registered on the tile side.

5. Result bus
=============

5.1 Beats
---------

Every transfer between units is a beat of 64 data bits and a 20-bit tag.
The tag fields are given in the table below. Bit numbers of the address in
section 5.2 are bits of the 12-bit address field, which is tag bits 12:1.
``rb_tx_valid`` and ``rb_rx_valid`` are high exactly when a beat is sent;
a valid beat never has kind 0. Fields that a kind does not use are zero.
Tiles send LOGIT, RDATA and RING beats with destination 8.

=======  ===========  ================================================
Bits     Field        Meaning
=======  ===========  ================================================
19:17    kind         section 5.2
16:13    dest         0 to 7 a tile, 8 the top, 15 every tile
12:1     address      by kind
0        spare        1 selects weight halves in a read request
=======  ===========  ================================================

5.2 Kinds
---------

The beat kinds are given in the table below.

====  =======  ==========  ===============================================
Kind  Name     Source      Address and data
====  =======  ==========  ===============================================
0     none     --          no beat
1     VEC      tile, top   store code in 10:8, word in 7:0; data is the
                           vector word (ring: data 31:0); writes the store
2     WGT      top         2 *w* + *h* for half *h* of weight word *w*;
                           half 0 is held, half 1 writes the word
3     RDREQ    top         as VEC, or 2 *w* + *h* with the spare bit set;
                           the tile answers with one RDATA beat
4     RDATA    tile        source tile in 11:9; data is the word read
5     LOGIT    tile        draw in 8, logit index in 7:0; data holds the
                           eight lanes' logits
6     RING     tile        source tile in 11:9, element mod 256 in 7:0;
                           data 15:0 is the sample
7     CMD      top         opcode in 11:8, argument in 7:0; data by opcode
====  =======  ==========  ===============================================

The scheduler's commands, all to every tile, are given in the table below.

======  ===========  ====================================================
Opcode  Command      Argument and data
======  ===========  ====================================================
0       CLEAR        clears the stores (section 4.6)
1       STEP         data 15:0 step *s*, data 23:16 active-lane mask
2       CONTEXT      each tile sends its eight context words
3       LAYER        argument: layer 0 to 3; data 4:0 ``SHIFT``, data
                     11:8 ``SCALE`` of that layer's ``REQ_*`` register
4       SAMPLE       data: eight fine bytes; tile *k* writes
                     ``{c ^ 8'h80, f}`` of lane *k* to ring element
                     *s* - 8 *k* when lane *k* is active
5       RING_READ    argument: element mod 256; each tile sends one RING
                     beat with that element of its ring
======  ===========  ====================================================

A tile takes its own coarse byte from byte *k* of the coarse byte word that
it receives for ``s0`` word 145.

5.3 Arbitration and timing
--------------------------

The arbiter grants one source a cycle by rotating priority among the eight
tiles: after a grant to tile *t*, tile *t* + 1 (mod 8) comes first. The
top's own sources win only when no tile requests. A grant is registered at
the tile one cycle after its request is registered, so a tile that keeps
winning sends on consecutive cycles. A tile counts the beats that it still
has to send, including the rows in its post-processor, and lowers its
request when a grant in flight covers the last of them, so every grant
carries a valid beat. A tile drives its beat from its transmit register in
the cycle after the grant, and drives zeros otherwise. The beats of the two
tiles of a column pair are ORed in the spine, the pairs are ORed towards the
centre, and the result is captured in the centre register. The centre
register is the broadcast register: it drives every tile's receive register
in the next cycle. When no tile is granted in a cycle, the top's own
transmit register may send in the slot, with the same timing as a tile. The
top takes the beats addressed to it from the centre register.

The table below gives the bus timing for one beat, in cycles after the
cycle at whose end the request is registered.

=====================================  =====
Event                                  Cycle
=====================================  =====
request registered at the tile         0
grant registered at the tile           1
transmit register                      2
centre (broadcast) register            3
tile receive register                  4
vector store write                     5
=====================================  =====

After reset tile 0 comes first.

Each tile reports its output FIFO level (``rb_level``, 0 to 8: the beats
held in its output FIFO, not counting the transmit register) from a
register. The top registers the levels again, so the arbiter sees a level
one cycle old. The top records each tile's highest level in the ``HWM``
register.

5.4 Revision with level priority
--------------------------------

The second revision changes one rule of the arbiter: a requesting tile
whose level, as the top has registered it, is 6 or more (three quarters of
the FIFO) wins ahead of the rotating order. Several such tiles share by
the same rotating priority, and the pointer moves as before. The grant
still follows the request by one cycle. Nothing else changes: the tile,
the ``HWM`` register and ``ID`` stay as they are, and the drawn bytes are
the same in both revisions because the arrival order is free.

The arbiter decides in every cycle from that cycle's requests and the
levels that the top holds in that cycle. A change of level takes effect in
the first decision that sees the new registered value, and a grant that
has been decided is never withdrawn. A granted tile removes the beat from
its FIFO in the cycle after the decision, and the top holds the lower
level two cycles after that, so the two decisions that follow a grant do
not yet see the beat that it removes. A tile that a grant takes from 6
beats to 5 can therefore still win ahead of the rotating order in the next
two decisions, and from the third on the lower level decides. In the same
way, a tile becomes urgent in the second cycle after the one in which the
beat that brings its FIFO to 6 is written. A tile at level 6 or more that
does not request is never granted and does not hold back the others.

6. Top units
============

6.1 Frame buffer
----------------

The frame buffer holds three frames of 80 features. A frame is five beats
of ``feat_tdata``: beat *b* carries features 16 *b* to 16 *b* + 15, feature
16 *b* + *i* in bits 8 *i* + 7 to 8 *i*. ``feat_tready`` is high when a
frame slot is free and the core is out of reset. A slot is free once no
step of the utterance can still read it. ``feat_tlast`` marks the end of an
utterance and is asserted only on the fifth beat of the utterance's last
frame. Asserted on any other beat it has no effect and sets
``STATUS.TLAST_ERR``. Each step the frame buffer sends the 80 feature words
of section 2.5.

6.2 Sampler
-----------

The sampler takes the LOGIT beats of each draw in any order, keeps for each
lane the best score and its index (section 2.6), and after the 256th logit
gives the drawn bytes. The coarse draw is sent as the coarse byte word to
``s0`` word 145 of every tile; the fine draw is sent with ``SAMPLE``.

6.3 PCM unfolder
----------------

The PCM unfolder holds a 16-entry FIFO. It requests a group of eight ring
reads (element *n* of every ring, one RING_READ command) only when the FIFO
has room for all eight, counting the reads already requested, and group *n* only after step *n* + 56 has ended.
It places each RING beat by its source tile and sends the samples in order
of *t* on ``pcm_tdata``.

6.4 Wavefront scheduler
-----------------------

The scheduler runs the utterances and steps of section 3, counts the
longest step in ``STEP_MAX``, in ``clk`` cycles from the cycle in which the
step's ``STEP`` command enters the top's transmit register to the cycle in
which the barrier after its ``SAMPLE`` command ends, and stalls on back-pressure. It clears the stores after
each core reset and before each utterance.

7. Clocks, resets and the AHB crossing
======================================

7.1 Clocks
----------

The clocks are given in the table below. They are asynchronous to each
other.

=========  ==========  =========================  =========================
Port       SDC clock   Period                     Domain
=========  ==========  =========================  =========================
``clk``    core_clk    1017.25 ps (983.04 MHz)    tiles and the top core
``hclk``   hclk        2500 ps (400 MHz)          AHB-Lite slave
=========  ==========  =========================  =========================

In scan shift (mode ``shift``) both clocks run at 10 ns.

7.2 Resets
----------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain, both
active low. Registers reset synchronously. Both clocks must run while a
reset is asserted.

``rst_n`` may be asserted at any time. It passes a two-stage synchronizer
and reaches each tile as a registered reset. Asserted alone, it resets the
scheduler, the frame buffer (received frames are dropped), the sampler, the
PCM FIFO, the core registers and every tile's logic, and abandons an
utterance in progress. The weight memories keep their contents. After its
release the scheduler clears the stores. From at most 5 ``clk`` cycles
after it falls until its release, ``feat_tready`` and ``pcm_tvalid`` are
low, and a feature beat taken before then is dropped with its frame.
Core-bound AHB accesses end in ERROR while the core's reset is seen
(section 7.3). Its minimum length is 4 ``clk`` cycles.

``hresetn`` is released by the fabric on an ``hclk`` edge, and the
``hclk`` logic resets from it directly, except the crossing, which
resets by the handshake of section 7.3, so an access in the first cycle
after its release is served. Asserted alone, it resets the AHB slave and
the crossing (section 7.3) and leaves the core running: an utterance in
progress goes on. Its minimum length is 2 ``hclk`` cycles.

7.3 AHB crossing
----------------

AHB commands cross into the core through an eight-entry asynchronous FIFO
with Gray pointers. Read data returns by a request and acknowledge
handshake. Every crossing path is bounded by a maximum delay of 1.0 ns.

The crossing is reset by either reset, and never clears a pointer while
the far side could act on it. The ``hclk`` side leads:

1. While ``hresetn`` is low, and whenever the core's reset is seen through
   its synchronizer, the ``hclk`` side stops pushing and raises its reset
   request towards the core.
2. The core side holds while its own reset is asserted, from the release
   of its own reset until it has seen the request rise and fall, and while
   it sees the request. In hold it pops nothing, clears its read pointer
   and its side of the read-data handshake, and drives its acknowledge
   high.
3. When the ``hclk`` side sees the acknowledge it clears its write pointer
   and its side of the read-data handshake.
4. Once it has cleared its write pointer, and while ``hresetn`` is high
   and the core's reset is not seen, the ``hclk`` side drops its request. The core side leaves hold when it sees the request low, and
   drops its acknowledge.
5. The ``hclk`` side starts pushing again when it sees the acknowledge low.

A read abandoned by either reset is never answered. On ``rst_n`` the core
side clears its read pointer before the ``hclk`` side has stopped pushing,
and the ``hclk`` side may then take a slot for free. This is harmless,
because every entry is dropped when the write pointer is cleared in step 3.
Entries that are in the FIFO when the crossing reset begins are dropped, so a posted write
answered shortly before a reset may be lost. A posted write has taken
effect once a core-bound read issued after it has been answered OKAY. While the core's reset is
seen, which ends at most 5 ``hclk`` cycles after ``rst_n`` is released,
core-bound accesses end in ERROR; during steps 1 to 5 otherwise they
wait (``ahb_hreadyout`` low) until step 5. With both clocks running the
handshake takes at most 20 ``hclk`` cycles after the later reset release.

7.4 Memory window
-----------------

Memory accesses are allowed only while the scheduler is idle. The window is
owned by the ``hclk`` side. Before the scheduler leaves idle it asks the
``hclk`` side to close the window. The ``hclk`` side closes it, so that
every later memory access ends in ERROR, and pushes a fence command into
the FIFO. The scheduler leaves idle when it executes the fence, by which
time every memory command accepted before the close has been executed. When
the scheduler returns to idle it withdraws the request and the window opens
again.

The window is closed after either reset. It opens only when the crossing
runs (step 5 of section 7.3) and the request is seen low. After
``hresetn`` the ``hclk`` side takes a request that is already raised as a
new one: it keeps the window closed and pushes a fence once the crossing
runs again. A fence that the core is not waiting for has no effect.
``STATUS.IDLE`` reads 1 only while the scheduler is idle and the core has
seen the window open, so a master that reads it set can access the
memories.

8. Registers
============

The register map, the memory window and the rules for transfers that meet
on one address are specified in the interface document, sections 2 to 4.
