.. ============================================================================
.. specification.rst
.. Amakihi-BERT block specification
.. ============================================================================

=========================================
Amakihi-BERT PAM4 MLSE Bit-Error Analyzer
=========================================

1 Description
=============

Amakihi-BERT is the bit-error-rate analyzer for one lane of a 200G PAM4 port.
It takes 32 six-bit samples per core beat from the lane receiver, decides the
symbols with 32 four-state MLSE engines, Gray-decodes the decisions, checks them
against a PRBS13Q or PRBS31Q pattern and keeps error statistics by interval.
The block is built in ASAP7 at 1.0 GHz as the top level ``amakihi_top``, which
holds four copies of one hardened channel partition ``mlse_chan``.

The main figures are given in the table below.

========================  ======================================================
Item                      Value
========================  ======================================================
Symbol rate               26.5625 GBd, 425 beats in every 512 core cycles
Samples                   32 per beat, 6 bits unsigned (0 to 63)
Engines                   E = 8 per partition, 32 in all
Block                     192 symbols: 16 head, 160 payload, 16 tail
Capacity                  4E x 160 / 192 = 26.67 symbols per cycle at E = 8
Latency                   N = 328 core cycles from sample pin to flag output
Memories                  16 + 8 two-port 128x64, 2 single-port 256x64
Clocks                    core 1.0 GHz, cfg 500 MHz (2:1), tb 156.25 MHz
Host                      AXI4-Lite, 32-bit data, 16-bit address
========================  ======================================================

2 Data Flow
===========

2.1 Beats and symbols
---------------------

Beat ``b`` carries stream symbols ``32b`` to ``32b+31``. The sample of symbol
``s`` of a beat is ``smp_data[6s+5:6s]``. A decided symbol is a level code from
0 to 3 for the PAM4 levels -3, -1, +1 and +3. Inside the design, decisions stay
level codes (two bits per symbol, symbol ``s`` in bits ``[2s+1:2s]`` of a
64-bit word). Only the checker converts them to data bits.

2.2 Blocks
----------

The stream is cut into overlapping blocks of 192 symbols. Block ``k`` has its
payload in beats ``5k`` to ``5k+4``, its head in the upper half (symbols 16 to
31) of beat ``5k-1`` and its tail in the lower half (symbols 0 to 15) of beat
``5k+5``. Block symbol ``i`` runs from 0 to 191: 0 to 15 are the head, 16 to
175 the payload and 176 to 191 the tail. Payload symbol ``i`` lies in payload
row ``r = 1 + (i-16) div 32`` at beat symbol ``(i-16) mod 32``. Every output
beat is therefore decided by exactly one engine, and the 16 head and 16 tail
symbols give the trellis its start-up and decision depth.

Block numbers count from 0 at each measurement start. A block that is closed
early (section 2.5) keeps its number, and the next accepted beat begins the
next block.

2.3 Dealing
-----------

Block ``k`` is dealt as given in the table below.

==================  ========================================
Field               Value
==================  ========================================
Partition ``p``     ``k mod 4``
Engine ``e``        ``(k div 4) mod E``
Buffer              ``(k div 4E) mod 2``
Slot                ``2e + buffer``
Block tag           ``(k div 4) mod 128`` (7 bits)
==================  ========================================

Blocks for one engine are ``4E`` blocks apart, which is ``20E`` beats, and the
two buffers of an engine hold alternate blocks.

2.4 Sample store
----------------

Each partition has four two-port 128x64 SRAMs. SRAM ``q`` holds beat symbols
``8q`` to ``8q+7`` as one 48-bit word (symbol ``8q+j`` in bits ``[6j+5:6j]``,
bits 63 to 48 written as zero). The word address is ``slot x 6 + row``. Row 0
holds the head half-beat in SRAMs 2 and 3 and the tail half-beat in SRAMs 0
and 1. Rows 1 to 5 hold the five payload beats. With E = 10 the store uses 120
of the 128 words.

An engine reads its block as 24 words of 8 samples in block-symbol order:
word 0 is row 0 of SRAM 2, word 1 row 0 of SRAM 3, words 2 to 21 are rows 1 to
5 in SRAM order 0, 1, 2, 3, and words 22 and 23 are row 0 of SRAMs 0 and 1.
The SRAM order therefore repeats 2, 3, 0, 1 for the whole block.

2.5 Ingress
-----------

The sample pins are registered every cycle. The cycle in which beat ``b`` is
held in this pin register is called ``a_b``, and every latency in this
document counts from it. The beat is accepted in that cycle when
``smp_valid`` is 1 and the measurement is running (section 8.3). Beats are
refused during core reset, during the start preamble and after a stop request.

An accepted beat is handled as follows.

* With no block open (after a start or a close), the beat begins block ``k``,
  the next block number, as payload row 1. Its head is missing, so the block is
  marked head-filled.
* When block ``k`` has all five payload rows and waits for its tail, the beat
  begins block ``k+1`` as payload row 1. Its lower half is also written as the
  tail of block ``k`` (row 0, SRAMs 0 and 1), and the start command of block
  ``k`` is issued in the same cycle with all units real.
* Otherwise the beat is the next payload row of the open block.
* When the beat is payload row 5 of block ``k``, its upper half is also written
  as the head of block ``k+1`` (row 0, SRAMs 2 and 3 of that block's partition
  and slot), and block ``k`` waits for its tail.

A block is closed early when 16 consecutive cycles pass without an accepted
beat while it is open or waiting for its tail. With a beat accepted in cycle
``t`` and none in cycles ``t+1`` to ``t+16``, the start command is issued in
cycle ``t+16``. The link-loss counter is incremented, and the missing-beat
counter adds the payload rows that did not arrive. A stop request closes the
open block at once in the same way, but counts neither. A link-loss close due
in that cycle counts neither too. After a close, the
ingress waits for the next beat, which begins a new head-filled block.

The start command carries the number of real units, ``real``, counted over the
five payload rows and the tail. A block with ``r`` payload rows received and
no tail has ``real = r``, and a complete block has ``real = 6``. Block symbol
``i`` is filled when ``i < 16`` and the block is head-filled, or when
``i >= 16`` and ``(i-16) div 32 >= real``. Filled symbols are never decided
from stored samples (section 3.5).

Only accepted beats enter the valid delay. Each carries three marks: valid,
first (payload row 1 of a block) and resync (the first beat after a start or
after a close by link loss).

2.6 Input contract and engine count
-----------------------------------

The lane receiver must keep to the contract below. Beats are never stalled,
so the contract limits only their spacing.

* At most ``20E`` beats in any 192 consecutive core cycles.
* At most 15 idle cycles between two beats of a running link.
* The rate limit also holds when every payload row that a link loss leaves
  missing is counted as a beat at the latest cycle it was due. With the last
  beat of the closed block in cycle ``t`` and ``r`` rows received, the
  missing rows count in cycles ``t+16``, ``t+32`` and so on, ``5 - r`` of them.

The contract gives the two properties that the engines rely on. Blocks for
one engine are ``20E`` beats apart, and their tail beats (``5k+5`` and
``5(k+4E)+5``) enclose ``20E+1`` beats, which cannot fit in 192 cycles, so
without link losses one engine's start commands are at least 192 cycles apart.
The 15-cycle gap bound fixes the latest time of every beat of a block after its
first, and so the worst-case latency (section 4.4). A gap of 16 cycles is a
link loss.

The third rule is needed because a block closed by link loss takes an engine
for 192 cycles but holds only ``r`` beats. Without it the engines fall behind
for good. Runs of 76 beats back to back, each followed by 16 idle cycles, keep
the first two rules at E = 8 but make 16 blocks every 92 cycles, where the
engines decode 15.3, so every engine starts 8 cycles later in each round. The
wait that the three rules allow is derived in section 3.6.

The third rule is sufficient rather than necessary. A lane on the 425/512
pattern that comes back at once after a link loss can break it in a window,
because that pattern's densest window already holds 160 beats, while the 16
idle cycles of the loss remove about 13 beats. The model's self-test runs that
pattern with a link loss every 300 beats, which breaks the rule, and no engine
waits. Such traffic is covered by that run only, not by the derivation of
section 3.6.

A lane of ``R`` GBd delivers ``R / 32`` beats per 1 GHz cycle. The rate limit
then allows ``R <= 32 x 20E / 192 = 3.333E`` GBd, less the clock tolerance
(200 ppm between the lane and the core clock). The sample bus carries at most
one beat a cycle, which caps every E at 32 GBd. The table below gives the lane
range of each accepted engine count.

=====  ===================  ===================================================
E      Highest lane (GBd)   Use
=====  ===================  ===================================================
6      19.99                lanes up to 20 GBd
7      23.33                lanes up to 23.3 GBd
8      26.66                26.5625 GBd, the planned lane (0.35% headroom)
9      29.99                lanes up to 30 GBd
10     32.00                lanes up to the sample bus limit
=====  ===================  ===================================================

The nominal 425/512 pattern (85 groups of five beats and one idle cycle, then
two more idle cycles) keeps to the contract at E = 8: the densest 192-cycle
window holds 160 beats, and the longest gap is three cycles.

3 MLSE Engine
=============

3.1 Trellis
-----------

Each engine is a four-state maximum-likelihood sequence estimator for a
partial-response channel ``y[n] = x[n] + a x[n-1]``. The state is the current
level ``c`` and the predecessor is the previous level ``p``. The expected
sample of the branch from ``p`` to ``c`` is the target ``T[p][c]``, one of 16
six-bit targets, so the engine needs no knowledge of ``a`` or of the level
spacing. The targets are adapted by the top (section 7).

3.2 Branch metric
-----------------

The branch metric is ``BM[p][c] = |y - T[p][c]|`` for the sample ``y`` of the
current symbol. Both operands lie in 0 to 63, so the metric never exceeds 63
and needs no saturation logic. For a filled symbol all 16 metrics are 0. The
metrics are registered ahead of the add-compare-select step.

3.3 Add-compare-select
----------------------

Path metrics are 8 bits and wrap modulo 256. For each state ``c`` the four
candidates are ``cand[p] = PM[p] + BM[p][c] mod 256``. At block symbol 0 every
``PM[p]`` is taken as 0, which restarts the trellis for the new block.

Candidates are compared modulo 256: ``a < b`` when ``(a - b) mod 256 >= 128``.
This is exact because, in a fully connected trellis, each new path metric lies
between the old minimum and the old minimum plus 63, so the spread of the path
metrics never exceeds 63 and the spread of the candidates never exceeds 126.

The winner is chosen by a fixed tournament with ties to the lower state index:

* ``w01 = 1`` when ``cand[1] < cand[0]``, else 0;
* ``w23 = 3`` when ``cand[3] < cand[2]``, else 2;
* ``win = w23`` when ``cand[w23] < cand[w01]``, else ``w01``.

The new path metric is ``PM'[c] = cand[win]``.

3.4 Survivor and decision
-------------------------

The survivor of each state is a register exchange of 16 level codes, element 0
the newest. After each step ``survivor'[c] = {survivor[win][14:0], c}``. The
best state after the step is chosen from ``PM'`` by the same tournament. The
decision for block symbol ``j-15`` is element 15 of the best state's survivor
after step ``j``. Payload symbols 16 to 175 are decided at steps 31 to 190, so
the 16-symbol tail gives every payload symbol the full decision depth. Head
and tail decisions are not used.

3.5 Block boundaries
--------------------

An engine accepts a new block every 192 cycles with no dead cycle, so symbol 0
of a block follows symbol 191 of the previous block directly. At block start
the engine copies the partition's 16 targets into a shadow set. A first-symbol
flag travels down the pipeline with the samples. At the branch-metric stage it
moves the shadow set into the active set, and at the add-compare-select stage
it restarts the path metrics. One block is therefore decoded with exactly one
target set while the previous block's tail is still in flight.

The shadow copy takes the register file as it stands in the cycle of the
start, which includes every target update written in the cycle before.

3.6 Block start, wait and overrun
---------------------------------

A start command reaches its engine through the partition's pin registers.
When the engine's previous block started at least 192 cycles earlier, the new
block starts in the cycle the command is seen. Otherwise it waits as the
engine's single pending start and begins in the first cycle the engine is free.
Block symbol ``i`` then reaches the branch-metric stage at a fixed delay after
the start, whatever the engine number or the phase of the read schedule.

A start command raises overrun (a one-cycle pulse on ``dr_overrun``, counted
by the top and held as a sticky status) when its engine will be free only more
than 64 cycles later, or when another start is already pending for that engine.
In the second case the newer command replaces the pending one, and the older
block is never decoded. Its words are then missing at the reorder (section 4.3).
A late block still starts, but its words can miss their read time.

The 64-cycle limit is the longest wait under the input contract (section
2.6). Take blocks ``k`` and ``k + 4En`` of one engine, ``n`` rounds apart, with
start commands in cycles ``C0`` and ``C1``. Count as units the accepted beats
and the missing rows of every link loss at the cycles the contract counts them.
Each block after ``k`` brings five units, with one more when the block before
it was closed by link loss and one fewer when it is itself closed that way.
These add up to ``20En``, less one when block ``k + 4En`` is closed by link
loss. Block ``k`` brings at least one more unit from ``C0 - 16`` on: its
tail beat and fifth row when it is complete, its first missing row at ``C0``
when it has fewer than five rows, or its fifth row at ``C0 - 16`` when it
waited for a tail that never came. So at least ``20En + 1`` units lie between ``C0 - 16`` and
the last missing row of any block that closed in between, which is at most 48
cycles after ``C1``. The rate limit allows ``20E`` units in 192 cycles, so
``C1`` is at least ``C0 + 192n - 64``. When block ``k`` is the last block of
the engine that started without waiting, block ``k + 4En`` starts ``192n``
cycles after ``C0``, so its wait is at most 64 cycles, for any ``n`` and any
sequence of link losses.

The bound is not tight at E = 8, where a beat a cycle binds before the rate
limit. The worst waits found there are 21 cycles for a one-row block that ends
a run of 156 beats back to back, and 20 cycles for a complete block after two
link losses 146 beats apart. A wait of 64 cycles never meets a second start, because the next block
of the engine comes at least ``192 - 64`` cycles later.

4 Decision Return and Reorder
=============================

4.1 Return bus
--------------

Each payload word of a block is 32 decisions, returned to the top in two
halves. The lower half holds beat symbols 0 to 15 and the upper half beat
symbols 16 to 31, together with the sample of beat symbol 31, which is the
adaptation subset. Each half carries the block tag, the word index and a fill
mark, set when the word lies at or beyond the block's real units. All ten
halves of every started block are returned, filled ones included.

One return bus per partition is shared by the E engines in a fixed
time-division order. A partition counter ``c_loc`` runs from 0 after the clear
and counts modulo E, and engine ``e`` may send only when ``c_loc = e``. A half
waits in its engine's one-entry holding register for that slot. An engine
completes a half every 16 cycles and its slot comes every E cycles at most, so
the register never overflows. At E = 8 the bus carries 80 halves per 192
cycles, a load of 42%.

4.2 Band pipelines
------------------

The sample write bus runs east on the south band and the decision returns run
east on the north band. Each is pipelined once per two partitions: the south
bus reaches CH2 and CH3 one cycle after CH0 and CH1, and the returns of CH0
and CH1 pass one more register than those of CH2 and CH3. The target broadcast
runs west from the statistics region and reaches CH0 and CH1 one cycle after
CH2 and CH3. The sum of south and north delay is the same for every
partition.

4.3 Reorder slots and tags
--------------------------

The top keeps eight two-port 128x64 reorder SRAMs. Partition ``p`` writes only
SRAMs ``2p`` and ``2p+1``, so writes never collide. A half with block tag
``g`` and word ``w`` is written into SRAM ``2p + g[0]`` at address
``8 x g[4:1] + w``, with the write mask selecting the lower or upper 32 bits.
Each SRAM holds 16 block slots of 8 words (5 used), 128 block slots in all,
against fewer than 69 blocks in flight (section 4.4).

A tag array of 128 entries sits beside the SRAMs, indexed by ``{p, g[4:0]}``.
Each entry holds the epoch ``g[6:5]`` and a count of completed words. The
upper-half write of word ``w`` sets the entry to ``{g[6:5], w+1}``. A clear
sets every count to 0.

The read side follows the valid delay. It holds the output block number
``kout`` (9 bits) and word index ``wout``. A beat marked first advances
``kout`` by one (it is all ones after a clear, so the first block is 0) and sets
``wout`` to 0. Any other beat advances ``wout``. The word is present when the
tag entry ``{kout[1:0], kout[6:2]}`` has epoch ``kout[8:7]`` and a count above
``wout``. A missing word gives an output beat with ``dec_valid = 1`` and
``dec_data``, ``dec_err`` and ``dec_lock`` all 0. It is counted in
``MISSING_WORDS``, sets the sticky ``MISSING`` event, is kept out of every
statistic and makes the checker resynchronize on the next beat.

Because the first mark travels with each beat, a block closed early does not
shift the words of later blocks. The read address moves to word 0 of the next
block at the first beat after a gap, so filled words are never output.

4.4 Latency
-----------

Beat ``b`` leaves on ``dec_*`` at cycle ``a_b + N``, with one constant ``N``
for every beat that was accepted. The valid delay carries the accepted pattern,
so ``dec_valid`` repeats it exactly and is 0 once the last accepted beat has
left.

``N`` must cover the latest write of any payload word into the reorder under
the input contract. Payload word ``w`` of a block is decided when block symbol
``47 + 32w`` leaves the decision register, and its upper half is the later of
its two halves. The block's start command comes with its tail beat, and each
of the ``5 - w`` beats after beat ``5k+w`` may follow the one before by up to
16 cycles (a missing beat closes the block at the same cycle). The engine can
then be busy for up to 64 cycles (section 3.6). The worst case is therefore the
last word, ``w = 4``, on the partition farther down the south band. The delays
are listed in the table below, measured on the RTL.

====================================================  =========  =============
Step                                                   Cycles     Source
====================================================  =========  =============
Tail beat after beat ``5k+4`` (contract gap bound)     16         contract
Start command to the engine start, CH0 and CH1         2          dealer, pins
Wait for a busy engine                                 0 to 64    section 3.6
South band register, CH2 and CH3                       0 or 1     band pipeline
Engine start to block symbol 0 at the engine           21         feed
Block symbol 0 to symbol 175                           175        one a cycle
Last symbol to the half in the holding register        22         engine
Wait for the return slot                               0 to E-1   time division
Holding register to the top's return register          2          pins
North band register, CH0 and CH1                       1 or 0     band pipeline
Return register to the output register                 5          reorder read
====================================================  =========  =============

The south and north band registers add to one cycle on every partition, so the
sum is ``307 + E``. The package sets ``N = 320 + E``, which leaves 13 cycles of
margin for every engine count and stays under the 400-cycle cap. The table
below gives the figures for each accepted E, as printed by
``model/derive_latency.py``.

=====  ===========  =====
E      Minimum N    N
=====  ===========  =====
6      313          326
7      314          327
8      315          328
9      316          329
10     317          330
=====  ===========  =====

The wait is budgeted in full for every block, although a block closed by link
loss with ``r`` rows has ``32(5 - r)`` cycles of extra margin on its last real
word. At E = 8 the worst word found in the ``link_losses`` case still has 72
cycles of margin.

At E = 8 a block occupies its reorder slot from its first return until its
last word is read, which is less than ``N + 5 x 16`` cycles, so fewer than 69
blocks (about 17 per partition) are in flight against the 32 slots each
partition owns.

A start that waits longer than 64 cycles, or that meets a pending start, occurs
only when the contract is broken. Such a late block still starts, and any of
its words that misses its read time is reported missing.

5 Checker
=========

5.1 Gray decoding
-----------------

The checker maps each decided level to two data bits by the PAM4 Gray code of
IEEE 802.3, clause 120.5.7: level 0 to 00, 1 to 01, 2 to 11 and 3 to 10. The
first bit in time is the most significant. The decoded bit stream of a beat is
symbol 0 MSB, symbol 0 LSB, symbol 1 MSB and so on, and
``dec_data[2s+1]`` is the MSB of symbol ``s``.

5.2 Patterns
------------

CONFIG.PATTERN selects the pattern. PRBS13Q (IEEE 802.3, clause 120.5.11.2.1)
is checked as the bit recurrence ``b[n] = b[n-1] ^ b[n-2] ^ b[n-12] ^ b[n-13]``
of the polynomial ``x^13 + x^12 + x^2 + x + 1``. PRBS31Q (clause
120.5.11.2.2) is checked as ``b[n] = b[n-28] ^ b[n-31]`` of ``x^31 + x^28 +
1``. Both are checked on the Gray-decoded bit stream, so the quaternary
pattern needs no table.

5.3 Search and lock
-------------------

After a resync the checker is in search, and the first beat only fills its
history. A later beat is clean when all 64 of its bits equal the recurrence
evaluated on the received bits. After four consecutive clean beats the checker
locks. From the next beat a reference generator, seeded with the last 31
received bits, runs freely, so a decision error does not propagate into the
reference.

In lock, a bit error is a received bit that differs from the reference, and a
symbol error (``dec_err[s]``) is either bit of symbol ``s`` in error. A beat
with more than 16 bit errors is bad. Lock is lost after four consecutive bad
beats: the fourth is still flagged, the ``LOCK_LOST`` event is set, and the
next beat is searched with that beat as history.

A resync mark from the valid delay (the first beat after a start or a link
loss) or a missing word puts the checker back in search with an empty history.

5.4 Outputs
-----------

``dec_lock`` is 1 for beats checked in lock. ``dec_err`` is 0 unless the beat
was checked in lock. In a cycle without a beat ``dec_valid`` is 0, and
``dec_data``, ``dec_err`` and ``dec_lock`` hold their last values. For the
statistics the checker passes, for every beat checked in lock and not missing,
the transmitted level of each symbol (from the reference), the decided level
and the bit-error mask. When a run of beats checked in lock ends, it sends a
resync mark alone in the cycle of the first beat not checked in lock, which
closes the running burst in the bank active then.

6 Statistics
============

6.1 Counters and bins
---------------------

The statistics region keeps two banks. The active bank collects the current
interval while the other holds the last finished interval for the host. Each
bank has four exact 48-bit flip-flop counters and 256 histogram counters of
48 bits in its single-port 256x64 SRAM (bits 47 to 0 of each word). The
flip-flop counters are listed in the table below.

================  ======================================================
Counter           Increment for every counted beat
================  ======================================================
SYMBOLS           32
SYMBOL_ERRORS     number of symbols in error
BIT_ERRORS        number of bits in error
DROPPED           events of the beat that were not stored (section 6.3)
================  ======================================================

A beat is counted when the checker is locked and its word was present. The
histogram counters are grouped as given in the table below.

=========  ====================  ===============================================
Index      Histogram             Event and bin
=========  ====================  ===============================================
0-63       error bins            each symbol error: ``16 x prev + 4 x tx + dec``
64-127     burst length          end of a burst of L errors: ``64 + min(L,64) - 1``
128-191    error-free gap        error after g clean symbols: ``128 + min(bitlen(g),64) - 1``
192-255    errors per codeword   end of a codeword with n errored ten-bit symbols: ``192 + min(n,63)``
=========  ====================  ===============================================

In the error bins ``tx`` is the transmitted level, ``dec`` the decided level
and ``prev`` the transmitted level of the previous counted symbol (0 for the
first symbol after a resync). A burst is a maximal run of consecutive symbol
errors in stream order, across beats. ``bitlen(g) = floor(log2 g) + 1``, and
the first error after a resync produces no gap event. The codeword is the
RS(544,514) frame of 544 ten-bit symbols, which is 5440 bits or exactly 85
beats, counted from the start or the last resync. A ten-bit symbol is five
consecutive PAM4 symbols, and it is errored when any of its ten bits is. A
resync emits the running burst's event and discards the gap count and the
partial codeword.

6.2 Per-beat events
-------------------

Every event of a beat is taken. A beat can hold up to 32 errors and 32 burst
ends and gaps, far more than a single-port SRAM can absorb in one cycle, so
a beat with events is queued whole and its events are taken from it one at
a time. The queue entry holds the transmitted and decided levels of the
beat, the transmitted level of the symbol before it, whether a burst runs
into it, whether a resync closed a burst ahead of it, and the lengths of its
first burst end and first gap. Those two lengths are formed when the beat is
queued, from the burst length and clean count carried from the earlier
beats, so every taken event has its exact bin.

The walk of a queued beat takes one event per step, in the order below:

#. the burst closed by a resync, if any;
#. for each symbol from 0 to 31, the burst end at the first clean symbol
   after an error, the gap and then the error at the first error after a
   clean symbol, or the error at any other symbol in error.

The first burst end and the first gap of the beat take the lengths held in
the entry. Every later one is measured from the last rise or fall of the
same beat. A rise has no gap event when no error was seen since the last
restart. The codeword event of a beat goes to a register of its own and not
into the queue.

6.3 Beat queue and flush
------------------------

The queue holds four beats. In cycle ``t``, the beat's statistics cycle, a
beat with events enters the queue unless all four places hold beats, in which
case all of its events are counted in ``DROPPED`` in that cycle and none is
stored. The place of a beat whose last step was taken in cycle ``t-1`` counts
as free in cycle ``t``. A codeword event is taken into its register unless
the register still holds the previous one, and is then counted as dropped.

The oldest beat is walked from cycle ``t+1``, one step per cycle. A step
moves into a step register, where its burst or gap bin is formed, and in the
next cycle into an eight-place event queue. A step is taken only while the
step register and the event queue together hold fewer than eight events, and
a held codeword event takes the step before the walk. After its last step a
beat stays one more cycle in its place, in which no beat is walked (a held
codeword event can step), and then leaves.

The flush drains the event queue in order by read-modify-write on the bank
that the event belongs to. The oldest event is taken in any cycle unless the
event taken two cycles before belongs to the same bank or the one taken in
the cycle before hits the same word. Its read follows one cycle later and the
write of ``(touched ? old : 0) + 1`` two cycles after the read. Back to back
this gives two events in four cycles, and the first event of a lone beat is
taken in cycle ``t+3``. A word's first update in an interval writes instead of
adding. Each SRAM word carries, in bits 56 to 48, a written flag and the
8-bit number of the bank activation that last wrote it, so a word is touched
only when its number equals the bank's current one. A read of an untouched
word returns 0, and a bank needs no clearing pass. Each activation also
rewrites one word as untouched (the refresh write, which steps through the
256 words), so a word left alone for 256 activations can never match a
wrapped activation number. After a core reset both banks are written as
untouched in 256 cycles before any other port operation.

6.4 Swap, drain and bank ready
------------------------------

The cfg side sends a swap request for every timebase interval (section 8.4).
The statistics region takes it in the first cycle it sees it, whether or not a
beat is present, and a beat in that cycle counts wholly in the new interval.
The new active bank starts with zero flip-flop counters, an empty touched map
and its ready status low. The old bank keeps its queued events, which
drain into it. Its ready status rises when nothing of the old interval remains
in the pipeline, the queue or the flush. A request that arrives while the
previous drain still runs is held until the drain ends.

After a stop (banks final) swap requests are ignored, so both banks keep their
results and labels until the next start. Each start takes a swap in its first
clear cycle, so the new measurement begins in the bank that does not hold the
latest results, with burst, gap and codeword state cleared.

6.5 Host access to a bank
-------------------------

The host reads either bank at any time (a read of the active bank returns the
value at that moment). A read is served by the bank's port in the first cycle
in which no read-modify-write of that bank is in progress and the read gives
the value after every write presented before it. The latency from the request
to the data is at least three core cycles and at most seven. Reading the low
half of any 48-bit counter latches its high half in the host interface, so a
swap between the two reads cannot tear the value.

6.6 Dropped events against the error rate
-----------------------------------------

Events are dropped only when a beat finds the four places of the queue held
(section 6.3). Two limits set how often that happens.

The flush takes at most two events in four cycles, because each event needs a
read and a write of the single-port bank. An isolated error gives three events
(its error, the gap before it and the end of its burst), a 1+aD burst of the
mean length 1.36 gives 1 + 2/1.36 = 2.47 events per error, and every 85 beats
add a codeword event. At the lane's 425 beats in 512 cycles and a symbol
error rate ``p``, the offered load is ``0.830 (96p + 0.0118)`` events per
cycle for isolated errors and ``0.830 (79p + 0.0118)`` for bursts. It reaches
the flush rate at ``p = 6.2e-3`` and ``p = 7.5e-3``. Above these rates a fraction of at
least ``1 - 0.5 / load`` must be dropped whatever the queue holds. At
``p = 1e-2`` the model offers 0.965 events per beat for isolated errors and
0.804 for bursts (adjacent errors share events), so at least 37.6% and 25.0%
are dropped.

Below the flush limit a beat is refused only while four earlier beats with
events are still held. A beat holds its place until its last event has entered
the event queue, which takes one cycle per event while the flush keeps up and
two cycles per event once the event queue is full. A refusal therefore needs
four other beats with events close before it, each present with a chance of
about ``32p``, so the dropped fraction falls at least as the fourth power of
``p``. Over the measured range it falls as about the sixth power, because a
cluster of beats also fills the event queue and slows the walk.

An error rate counts as free of drops when the expected fraction of dropped
events is below ``1e-6``, which is below the counting error of any bin that
holds fewer than ``1e12`` counts. The fractions measured on the reference model
are listed in the table below, for the error patterns of the table after it.
Each row is the sum of independent streams at 425 beats in 512 cycles, and the
interval is the 95% interval from the spread of the streams.

======  =========  ==========  ==========  =========  ==========================
Rate    Errors     Beats       Events      Dropped    Fraction (95% interval)
======  =========  ==========  ==========  =========  ==========================
1e-3    isolated   50,000,000  5,388,991   3          5.6e-7 (0 to 1.7e-6)
1e-3    bursts     50,000,000  4,541,246   0          0 (0 to 1.7e-6)
1.5e-3  isolated   4,000,000   621,686     2          3.2e-6 (0 to 1.0e-5)
1.5e-3  bursts     4,000,000   521,736     1          1.9e-6 (0 to 5.9e-6)
2e-3    isolated   4,000,000   812,535     30         3.7e-5 (1.3e-5 to 6.1e-5)
2e-3    bursts     4,000,000   677,956     26         3.8e-5 (0 to 8.8e-5)
3e-3    isolated   4,000,000   1,198,330   428        3.6e-4 (2.8e-4 to 4.4e-4)
3e-3    bursts     4,000,000   998,068     189        1.9e-4 (1.4e-4 to 2.4e-4)
======  =========  ==========  ==========  =========  ==========================

A fit of the isolated rows, ``5.6e-7 (p / 1e-3)^6``, reaches ``1e-6`` at
``p = 1.1e-3``, and the burst rows lie at or below it. No event is therefore
dropped up to a symbol error rate of ``1.1e-3``, for isolated errors and for
1+aD bursts alike.

The error patterns are listed in the table below. The burst lengths are those
of the decision errors of the default channel at noise 2 (symbol error rate
9.3e-3, 45,941 bursts in 6.72 million decided symbols), the model's setting
nearest to ``1e-2``.

==============  ===============================================================
Pattern         Errors
==============  ===============================================================
isolated        every symbol in error independently with chance ``p``, decided
                as one of the three other levels
bursts          runs of 1 to 8 symbols with the chances 0.736, 0.191, 0.055,
                0.013, 3.6e-3, 9.6e-4, 2.4e-4 and 4.4e-5, one level off with
                alternating sign, parted by geometric clean runs of at least
                one symbol and set so that errors make up ``p`` of the symbols
==============  ===============================================================

The table below compares the statistics that took at most five events from a
beat (the first and last error, the first burst end, the first gap and the
codeword) with the beat queue of section 6.3. Each entry is 2,000,000 beats in
20 streams, with its 95% interval.

======  =========  ==============================  ==============================
Rate    Errors     Five events per beat            Beat queue
======  =========  ==============================  ==============================
1e-5    isolated   0 (below 1.2e-4)                0 (below 1.2e-4)
1e-5    bursts     1.7e-3 (9.7e-4 to 2.5e-3)       0 (below 1.3e-4)
1e-4    isolated   3.5e-4 (7.7e-5 to 6.3e-4)       0 (below 1.0e-4)
1e-4    bursts     1.1e-2 (9.4e-3 to 1.3e-2)       0 (below 1.1e-4)
1e-3    isolated   8.7e-3 (7.9e-3 to 9.4e-3)       0 (below 3.5e-5)
1e-3    bursts     3.1e-2 (3.0e-2 to 3.2e-2)       0 (below 4.3e-5)
1e-2    isolated   0.382 (0.381 to 0.383)          0.376 (0.374 to 0.378)
1e-2    bursts     0.283 (0.283 to 0.284)          0.258 (0.256 to 0.259)
======  =========  ==============================  ==============================

With five events per beat the drops at and below ``1e-3`` all came from the
limit per beat. At ``1e-2`` both designs are held by the flush rate. The
figures are made by ``model/drop_rates.py``: the comparison with
``--beats 2000000`` on the model of each design, the fractions above with
``--rates 1e-3 --beats 50000000 --chunks 100`` and with
``--rates 1.5e-3 2e-3 3e-3 --beats 4000000``.

The testbench confirms them on the RTL in the ``prbs`` run, whose cases
``ser1e3_isolated``, ``ser1e3_bursts``, ``ser1e2_isolated`` and
``ser1e2_bursts`` inject errors through the sample stream. ``DROPPED`` and
every histogram counter, read through the host, equal the model's for each
case, and the two cases at ``1e-3`` must drop nothing. The results are listed
in the table below.

=================  ========  =======  ==========================  ==========================
Case               Beats     Events   Dropped, five per beat      Dropped, beat queue
=================  ========  =======  ==========================  ==========================
ser1e3_isolated    8,000     868      4                           0
ser1e3_bursts      4,000     328      10                          0
ser1e2_isolated    2,000     1,874    682 (36.4%)                 661 (35.3%)
ser1e2_bursts      2,000     1,604    456 (28.4%)                 410 (25.6%)
=================  ========  =======  ==========================  ==========================

7 Adaptation
============

The 16 targets are held as 10-bit accumulators ``A[4p+c]`` in the statistics
region, the target being the integer part ``A[9:4]``. The reset values follow
a channel with levels 11, 25, 39 and 53 and a post-cursor of about one half:
``T[p][c] = 32 + L[c] + H[p]`` with ``L = (-21, -7, 7, 21)`` and
``H = (-10, -4, 4, 10)``. A measurement start keeps the adapted values.

An update is an upper half on a return bus whose word is not filled. In one
cycle only the update of the lowest-numbered partition is taken and the others
are dropped. Updates are taken while CONFIG.ADAPT_EN is 1 and the measurement
is running. The update uses ``p``, the level of beat symbol 30, ``c``, the
level of beat symbol 31, and ``y``, the returned sample of symbol 31. With
``i = 4p + c``, ``T = A[i][9:4]`` and ``step = 16 >> min(MU, 4)``, sign-sign LMS
gives ``A[i] + step`` (at most 1023) when ``y > T``, ``A[i] - step`` (at least
0) when ``y < T``, and no change when they are equal.

Every taken update is broadcast on the target bus as (index, target) in the
next cycle, whether or not the integer part changed. A host write of
``TARGET[i]`` sets ``A[i]`` to the value times 16, is broadcast the same way,
and in its cycle the LMS update is dropped. After each start, before the first
beat is accepted, all 16 targets are broadcast in index order so that every
partition's register file holds the current set.

8 Clocks, Modes, Resets and Regions
===================================

8.1 Clocks and modes
--------------------

The block has three clock pins on the north edge. The clocks are listed in the
table below.

==========  ==========================  =======  ====================================================
Clock       Pin                         Period   Drives
==========  ==========================  =======  ====================================================
core_clk    ``core_clk``                1.0 ns   every datapath flip-flop and SRAM, through six gates
cfg_clk     ``cfg_clk``                 2.0 ns   host interface, registers, clock control, cfg and core reset synchronizers
tb_clk      ``tb_clk``                  6.4 ns   capture of ``tb_strobe`` and ``tb_time``
scan_clk    all three pins              10.0 ns  every scan flip-flop, in shift only
==========  ==========================  =======  ====================================================

``cfg_clk`` comes from the same PLL as ``core_clk``. It rises with every second
``core_clk`` edge, and the paths between the two clocks are timed on their
common edges, so signals cross between them without synchronizers. A level
driven from ``cfg_clk`` lasts two core cycles. A core unit that must act once
per request therefore takes the request from a toggle (target write,
histogram read, swap) or from the rising edge of a level (measurement clear).
The host reads core values directly at a ``cfg_clk`` edge. ``cfg_clk`` is not
gated, so the ``cfg_clk`` side keeps running while every region is stopped.

``tb_clk`` is asynchronous to both. It crosses into the ``cfg_clk`` domain
only, by a toggle with a hold register, by a four-phase request for the start
time and by a four-phase clear of the toggle, each bit through two flip-flops
of its receiving clock (sections 8.4 and 8.5). These paths
are bounded by one ``cfg_clk`` period and have no hold check. No ``tb_clk``
signal reaches the core.

There are two modes, listed in the table below.

=======  =========  ===================================================================
Mode     scan_en    Clocks and gates
=======  =========  ===================================================================
func     0          the three functional clocks, each gate follows its enable
shift    1          100 MHz scan clock on all three pins, every gate held open
=======  =========  ===================================================================

In shift, ``scan_en`` drives the test enable of all six regional gates and of
every local gate in the partitions (section 8.2). The
scan chains never mix clock domains, and the three trees are balanced to one
insertion delay, so shift needs no lockup latches.

The mode is changed with all three clock pins held low, so that no region
sees a shortened pulse. In shift every region receives every edge of the scan
clock. Shift leaves each flip-flop with the value that its chain shifted in,
so functional mode resumes with all three resets applied, each for at least
its minimum length (section 8.5), as at power-up.

8.2 Regions and clock gates
---------------------------

The core clock reaches its flip-flops and SRAMs through six regional gates,
one per region. The regions are listed in the table below with the bit of
the enable register that opens each.

======  ====  ===========================================================================
Region  Bit   Contents
======  ====  ===========================================================================
CH0     0     partition 0
CH1     1     partition 1
CH2     2     partition 2
CH3     3     partition 3
DIST    4     ingress, dealer, band stages of the sample and return buses, valid delay,
              reorder, checker, overrun count
STAT    5     statistics, adaptation, band stage of the target bus
======  ====  ===========================================================================

Each gate is an ICG cell on ``core_clk`` in a bank at the centre of the north
band. Its enable is one of six ``cfg_clk`` registers placed beside the bank,
and its test enable is ``scan_en``. An enable that changes at a ``cfg_clk``
edge acts from the next ``core_clk`` edge, so a region opened at edge ``c``
receives its first edge at ``c+1``, and a region closed at edge ``c`` receives
its last edge at ``c``. Every core flip-flop and SRAM clock pin is behind
exactly one regional gate.

The enables follow the measurement state, as listed in the table below.

===============================================  ================  ===========================
Condition                                        CH0 to CH3, DIST  STAT
===============================================  ================  ===========================
internal core reset, and 4 cfg cycles after it   open              open
STARTING, RUNNING, STOPPING                      open              open
IDLE, until the banks are written after a reset  closed            open
IDLE                                             closed            open when ``STAT_OPEN`` is 1
===============================================  ================  ===========================

The gates are forced open from the ``cfg_clk`` edge at which the internal core
reset rises until four ``cfg_clk`` cycles after it falls. The partitions take
their clear through the dealer's register and, for CH2 and CH3, one band
stage, so the four extra cycles let them see the clear fall. The statistics
region then stays open until it has written both banks (256 core cycles) and
reports itself drained.

A stopped region holds its last outputs. To avoid a receiver taking a frozen
valid in every cycle, every valid that crosses from one region to another is
ANDed with the enable of its source region and registered in the receiving
region. The qualified signals are listed in the table below. Data fields are
not qualified, and the ``cfg_clk`` levels need no qualification because their
clock never stops.

=====================================  ======  ==================  ============
Signals                                From    To                  Qualified by
=====================================  ======  ==================  ============
``sw_we``, ``sw_start``                DIST    CH0 to CH3          DIST
``tgt_valid``                          STAT    CH0 to CH3          STAT
``dr_valid``, ``dr_overrun``           CHp     DIST, STAT          CHp
returns of CH0, CH1 after their stage  DIST    STAT                DIST
``st_valid``, ``st_resync``            DIST    STAT                DIST
=====================================  ======  ==================  ============

The six gates close together only when DIST is idle and STAT has drained, so
no valid is in flight when its source stops.

Inside each partition, registers that load once in many cycles sit behind
local gates. A local gate is the same ``clock_gate`` wrapper on the
partition's ``core_clk``, named ``u_local_gate_<group>``. Its enable is the
load condition of its group, and its test enable is ``scan_en``. A local gate
lies below the partition's CH gate and adds no region, so every flip-flop
behind it is still behind exactly one regional gate, and no flip-flop is
behind more than one local gate. SRAM clock pins are never behind a local
gate. The gated register loads at edge ``c`` exactly when its enable is high
in the cycle before ``c``, as the enable of an ungated register would select
it, so the function is unchanged. Each partition has 49 local gates in front
of 3,360 of its 6,992 flip-flops, as listed in the table below. The last
column is the share of the partition's clock edges at which the enable is
low on the sign-off workload (``+test=workload``, all four partitions).

=======  =====  =====  ========  ==========================================  ==========
Group    Gates  Flops  Per gate  Enable                                      Enable low
=======  =====  =====  ========  ==========================================  ==========
shadow   8      856    107       block start (``start``)                     99.55%
active   8      856    107       symbol 0 of a block (``input_first``)       99.55%
holding  8      400    50        half-word complete (``half_done``)          95.53%
store    24     1,152  48        word returned for this entry (``capture``)  96.42%
targets  1      96     96        target update (``update_valid``)            99.62%
=======  =====  =====  ========  ==========================================  ==========

The shadow group is the shadow target set and shadow block fields of each
engine, and the active group the active target set and active block fields.
The holding group is the half-word register that each engine offers to the
return bus, the store group one 48-bit word of the three-word read store of
each engine, and the targets group the partition's 16-entry target file.
Every enable is decoded from ``core_clk`` registers of the same partition
and is timed to the gate's clock pin in func. In shift the path from
``scan_en`` to each gate's SE pin is timed instead.

8.3 Start and stop sequences
----------------------------

Measurements are started and stopped by writes to ``CTRL``. The enables are
never written directly. In this section ``h`` is the ``cfg_clk`` edge at which
the address handshake of the ``CTRL`` write completes, offsets count
``core_clk`` edges after it, and ``cfg_clk`` edges fall on even offsets. The
start sequence is listed in the table below.

====================  ==========================================================================
Edge                  START in IDLE
====================  ==========================================================================
``h+2``               ``meas_clear`` and all six enables rise, STATE is STARTING,
                      ``INTERVAL`` counts up
``h+3``               first gated edge of every region, DIST and STAT clear for two cycles
``h+4``               ``meas_clear`` falls, the write response is valid, start-time request
``h+5``               STAT takes the start swap (``ACTIVE_BANK`` toggles), first preamble target
``h+6``               the bank holding the previous results is ready
``h+5`` to ``h+20``   preamble of targets 0 to 15, in every partition's target file by ``h+24``
``h+26``              ``meas_run`` rises, STATE is RUNNING
``h+27``              first cycle in which a beat in the pin register is accepted
====================  ==========================================================================

The clear reaches the partitions through the dealer's ``sw_clear`` register,
one cycle after DIST, and CH2 and CH3 one cycle later again. Clock control
counts ``PREAMBLE / 2 = 12`` ``cfg_clk`` cycles in STARTING, and the ingress
registers ``meas_run`` once, so the first accepting cycle comes ``PREAMBLE =
24`` core cycles after the first clear cycle. The start clears the ingress,
dealer, partitions, valid delay, reorder tags, checker and the measurement
counters (*Amakihi-BERT Ports and Registers*, section 6.1), and it keeps the
target accumulators.

The stop sequence is listed in the table below, with ``a`` the pin-register
cycle of the last accepted beat (``a <= h+2``).

===============  ========================================================================
Edge             STOP in RUNNING
===============  ========================================================================
``h+2``          ``meas_run`` falls, STATE is STOPPING
``h+3``          the ingress refuses beats and closes an open block with its start command
``a+N``          last output beat
``a+N+2``        DIST reports idle
``h+2F+4``       first ``cfg_clk`` edge at which quiet is checked
4th quiet edge   the gates close, STATE is IDLE and ``BANKS_FINAL`` rises in the same edge
===============  ========================================================================

Clock control first lets the regions run for ``F = (N + 1) div 2``
``cfg_clk`` cycles (164 at ``N = 328``), so every accepted beat has reached
the checker. A quiet edge is then a ``cfg_clk`` edge at which DIST is idle,
STAT has drained, no swap is pending or outstanding and no strobe is seen, and
the fourth consecutive quiet edge from ``h+2F+4`` on closes the gates. A
non-quiet edge restarts the count of four.
DIST is idle when no accepted beat is still in the valid delay, no block is
open and ``dec_valid`` is 0. STAT has drained when its pipeline, event queue
and flush hold nothing and no swap is being taken or held. The gates close at
``h+2F+10`` (``h+338`` at ``N = 328``) when nothing is in flight, at
``h+2F+12`` after a beat accepted in ``h+2``, and later while the statistics
still flush events. A beat checked in lock holds the close up to four core
cycles more while it passes the statistics pipeline. A block closed by
the stop counts neither as a link loss nor as missing beats. STAT stays open
after the close when ``STAT_OPEN`` is 1.

Each ``CTRL`` write has the outcome listed in the table below, and every
write is answered OKAY. A command is never lost. A STOP written during the
preamble is held and acted on at its last edge (``h+26`` of the START). The
state goes straight from STARTING to STOPPING there, ``meas_run`` never rises
and no beat is accepted, and the stop sequence runs as for a STOP whose
handshake is at ``h+24``. A START written during a stop sequence is held until
the sequence ends, and the new measurement starts at the next ``cfg_clk``
edge, so IDLE and ``BANKS_FINAL`` last one ``cfg_clk`` cycle. A START in
STARTING or RUNNING and a STOP in IDLE or STOPPING ask for what is already
under way and are ignored. A core reset clears a held command, and a START is
ignored while the internal core reset is high.

==========  ======================================  ======================================
State       START                                   STOP
==========  ======================================  ======================================
IDLE        starts                                  ignored
STARTING    ignored                                 held, stops at the end of the preamble
RUNNING     ignored                                 stops
STOPPING    held, starts when the stop has ended    ignored
==========  ======================================  ======================================

A write of both bits in IDLE starts a measurement and stops it at the end of
its preamble. In any other state each bit has the outcome it has alone.

In IDLE, ``STAT_OPEN`` opens or closes STAT alone at edge ``h+4`` of its
``CONFIG`` write, for histogram reads and target writes. ``STATUS.STAT_CLOCKED``
shows whether STAT is clocked and out of reset.

8.4 Timebase and intervals
--------------------------

``tb_strobe`` and ``tb_time`` are registered at every ``tb_clk`` edge. A
rising edge of the registered strobe copies the registered time into a hold
register and toggles a flag, so the captured time is ``tb_time`` at the edge
of the first high strobe sample. The flag crosses into the ``cfg_clk``
domain through two flip-flops, and a tb reset returns it to 0 by the
handshake of section 8.5. The ``cfg_clk`` side reads the
hold register after it sees the toggle, which is safe because strobes are at
least 16 ``tb_clk`` cycles apart.

A measurement's intervals are opened by its START and by its strobes, and
the last one is ended by the close of its stop sequence. Every strobe that the
``cfg_clk`` side sees from ``h+4`` of the START up to and including the edge
that would close the stop increments ``INTERVAL``, loads the captured time into
``INTERVAL_TIME`` and makes a swap request pending, in STARTING and STOPPING as
in RUNNING. Both registers change at the third or fourth ``cfg_clk`` edge after
the ``tb_clk`` edge that toggles the flag. A strobe seen at ``h+2`` or earlier
comes before the START and one seen after the close comes after the stop, and
both are ignored, so every interval of a measurement gets its own swap and no
strobe inside one is lost. A strobe seen at the edge that would close the stop
makes that edge not quiet, so the close waits for its swap (section 8.3).

A swap divides the beats where they reach STAT, about ``N`` core cycles after
they were accepted (section 6.4). A strobe during STARTING, or during the first
``N`` core cycles of RUNNING, therefore leaves the START's interval empty, and
one late in STOPPING, after the last beat has been counted, opens an interval
that stays empty.

A pending swap is sent to STAT as a change of the swap toggle once STAT is
clocked and no earlier swap is outstanding. STAT takes it in its first cycle
after the change, unless the previous bank is still draining, in which case
it takes it when the drain ends. The request stays outstanding until the
``cfg_clk`` side sees ``ACTIVE_BANK`` change. At the first ``cfg_clk`` edge
after that change, the bank that became active is labelled with ``INTERVAL``
and ``INTERVAL_TIME``. A strobe that arrives while a swap is pending or
outstanding sets ``SWAP_LATE``. It still counts ``INTERVAL`` up, but no second
swap is made, so the bank then holds two intervals under the later number.
A strobe counted at the edge that labels the bank is not late, because that
swap has been seen taken, and makes a request of its own.

A START counts ``INTERVAL`` up at ``h+2`` and swaps through the statistics
clear at ``h+5``, not through a swap request. At ``h+4`` it labels the bank
that the clear makes active with the new ``INTERVAL`` and the previous
``INTERVAL_TIME``, before a strobe counted at ``h+4`` can change them, and the
label event of the start swap itself is skipped. Its start time is sampled by
a four-phase request to the ``tb_clk`` side, raised at ``h+4``, or after a cfg
reset not before the end of its quiet time (section 8.5). The value taken
is ``tb_time`` as registered at a ``tb_clk`` edge 6.4 ns to 19.2 ns after the
request, and ``INTERVAL_TIME`` shows it within 40 ns of the request's edge,
which is ``h+4`` unless the quiet time holds it. The START's bank
takes the sample as its label time when it arrives, and until then
``INTERVAL_TIME`` holds the previous start time. A strobe counted before the
sample arrives supplies ``INTERVAL_TIME`` instead, but the sample still labels
the START's bank. No later swap can make that bank active again first,
because a raised request is served within three ``tb_clk`` cycles of reaching
the ``tb_clk`` side out of reset, while strobes are at least 16 cycles apart and
none is captured during a tb reset and its handshake. A sample that completes while a newer START waits to raise its own
request is stale and is dropped, and a core reset drops the sample of the
START that it abandons (section 8.5). While the timebase is in reset the
request waits and is served after the reset.

The stop sequence waits for any pending swap and for a strobe seen at its
last edge, so no request is left once ``BANKS_FINAL`` rises. From then on STAT
ignores swap requests, strobes are ignored in IDLE, and both banks keep their
results and labels. The next START
begins its interval in the bank that does not hold the last results.

8.5 Resets
----------

Each clock domain has its own active-low reset pin. Every pin is asynchronous,
taken in by two flip-flops of the clock named in the table below, and then
used synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
The core reset is taken in by ``cfg_clk``, because every ``core_clk``
flip-flop is behind a gate.

==============  ===========  ===============================================  ====================
Pin             Clock        Internal level                                   Delay from the pin
==============  ===========  ===============================================  ====================
``cfg_rst_n``   cfg_clk      cfg reset                                        2 or 3 cfg cycles
``core_rst_n``  cfg_clk      core reset, also raised by the cfg reset         3 or 4 cfg cycles
``tb_rst_n``    tb_clk       tb reset                                         2 or 3 tb cycles
==============  ===========  ===============================================  ====================

The delay holds for both edges. Each core region registers the core reset once
more behind its own gate. The partitions take it through the dealer's
``sw_clear`` register and their own pin register, CH2 and CH3 through one more
band stage.

A core reset alone does the following.

* Every core region is reset: ingress, dealer, partitions (the target files
  excepted), valid delay, reorder, checker with ``dec_*`` at 0, overrun
  count, statistics (counters 0, ``ACTIVE_BANK`` 0, both ``READY`` bits 0,
  then 256 cycles writing both banks) and adaptation (default targets).
* Clock control goes to IDLE in the first ``cfg_clk`` cycle in which the
  synchronized pin is seen, with ``meas_clear``, ``meas_run`` and
  ``BANKS_FINAL`` at 0. A measurement in progress is abandoned. The six gates
  are forced open (section 8.2).
* On the ``cfg_clk`` side the swap, target-write and histogram-read toggles,
  the pending and outstanding swaps and the bank labels are cleared.
  ``INTERVAL``, ``INTERVAL_TIME``, ``CONFIG``, ``EVENTS``, ``IRQ_ENABLE`` and
  the high-half latch are kept. The start-time sample of the abandoned START
  is dropped unless it was taken before the edge at which those toggles are
  cleared, so it never loads ``INTERVAL_TIME`` or a label after the reset. A
  request already raised still runs through its four phases, and the sample
  of a START after the reset is requested only when they have ended.
* The host bus keeps working. Histogram reads and target writes are answered
  SLVERR while the internal core reset is high, and START is ignored. Counter
  and lock events are masked because STATE is IDLE, and ``BANK_READY`` is
  masked during the reset.

A cfg reset alone returns every ``cfg_clk`` register to its reset value
(``CONFIG`` ``0x20``, ``EVENTS``, ``IRQ_ENABLE``, ``irq``, ``INTERVAL`` and
``INTERVAL_TIME`` 0, STATE IDLE). The AXI slave drops a transaction in
progress without a response. The core is reset as by a core reset, because
it cannot run without its enables and sequence state. The start-time request
is withdrawn, and the ``tb_clk`` side lowers its acknowledge when it sees
that. A request withdrawn just after it rose can still reach the ``tb_clk``
side and be acknowledged after the reset, so no request is raised during a
quiet time of 20 ``cfg_clk`` cycles after the internal cfg reset falls. The
withdrawal is seen by the ``tb_clk`` side within four of its edges (25.6 ns,
a metastable first sample included), and its acknowledge then crosses back in
up to three ``cfg_clk`` cycles, so the handshake is at rest 31.6 ns after the
withdrawal at the latest. The earliest new request rises 46 ns after it
(three cycles of internal reset and 20 of quiet time), and a START in that
time takes its sample when the quiet time ends, up to 24 ``cfg_clk`` cycles
after ``cfg_rst_n`` rises. Without the quiet time, a START in the first
cycles after a cfg reset could complete against the withdrawn request's late
acknowledge and take a time count from before the START.

A tb reset alone clears the start-time acknowledge and starts a clear
handshake of the strobe toggle (below), during which no strobe is captured. A
strobe that is high when capture resumes is not an edge. A strobe captured
just before the reset counts if its toggle change reaches the ``cfg_clk`` side
before the hold, and is lost otherwise. ``INTERVAL``, ``INTERVAL_TIME``, the
labels and the swaps are untouched, and no other domain is affected.

The minimum low time of each pin is listed in the table below, with the
clocks that must run during it. Resets may be asserted in any order and may
overlap.

==============  ==============================================  ====================
Pin             Minimum low time                                Running clocks
==============  ==============================================  ====================
``core_rst_n``  4 cfg_clk cycles, 8 core_clk cycles (8 ns)      cfg_clk, core_clk
``cfg_rst_n``   4 cfg_clk cycles, 8 core_clk cycles (8 ns)      cfg_clk, core_clk
``tb_rst_n``    2 tb_clk cycles (12.8 ns, 6.4 cfg_clk cycles)   tb_clk
==============  ==============================================  ====================

A pin held low for ``n`` cycles of its synchronizing clock gives an internal
reset of at least ``n - 1`` cycles, because the edge near either end of the
pulse can resolve either way.

The core reset must clear the request toggles on both sides. The ``cfg_clk``
side clears them one ``cfg_clk`` cycle after the internal core reset rises,
and STAT copies them only while its own reset is high, which ends one core
cycle after the internal reset falls. An internal reset of one ``cfg_clk``
cycle leaves exactly one STAT edge with the toggles cleared and the reset high,
with no margin. Two internal cycles are required, and they give one
``cfg_clk`` cycle of margin. Every other core control register clears in one
cycle of its reset, each region sees its reset for two core cycles per
internal ``cfg_clk`` cycle, and the gates are open from the first of them.
Three pin cycles guarantee two internal cycles, and the fourth is margin.

The cfg reset clears every ``cfg_clk`` register and the AXI state in one
cycle, but it drives the core reset, so it needs the same four cycles.

The tb reset must return the strobe toggle to 0 without a false interval
edge, whatever the delays of the synchronizers between the two clocks. The
design relies neither on the order in which two synchronized bits arrive nor
on the cycles between them. The toggle is cleared inside a four-phase
handshake instead, in the steps below.

#. The internal tb reset sets a clear request in the ``tb_clk`` domain and
   stops strobe capture.
#. The ``cfg_clk`` side sees the request and sets a clear acknowledge, which
   holds its edge detector. While the hold is set, toggle changes are followed
   without an interval edge.
#. The ``tb_clk`` side sees the acknowledge and clears the toggle. It drops the
   request once the toggle is 0 and the reset has ended.
#. The ``cfg_clk`` side releases the hold when it sees the request low and the
   toggle at 0. The toggle was 0 before the request fell and cannot change
   until the ``tb_clk`` side sees the acknowledge fall, so the edge detector
   then holds the toggle's value.
#. The ``tb_clk`` side resumes capture when it sees the acknowledge low, so the
   next toggle change reaches a released edge detector and counts.

Each step waits until the step before it has been seen, so a synchronizer
that takes one more cycle only delays the handshake. A tb reset during the
handshake raises the request again, and the handshake continues with the
toggle already at 0. The acknowledge has no cfg reset, because a cfg reset in
step 3 would otherwise release the hold while the toggle change is still in a
synchronizer. It takes its value from the tb reset that every power-up
applies. With ``cfg_clk`` running, capture resumes by the later of 11 ``tb_clk``
cycles after the internal tb reset rises and 5 after it falls. Each bound
counts one extra cycle in every synchronizer, and simulation without those
gives 7 and 3.

The tb reset itself needs one internal cycle, in which it sets the request,
clears the start-time acknowledge and stops capture. Two pin cycles guarantee
it. ``cfg_clk`` need not run during the reset, but the handshake and so the
capture of strobes wait for it.

No port accepts a transfer while the logic behind it is in reset. The ports
in reset are listed in the table below.

=================  ====================================================================
Ports              In reset
=================  ====================================================================
samples            refused during the core reset, the preamble and outside RUNNING
decisions          0 within 10 core cycles of the pin, until the first output beat
host               cfg reset: no ready, no response valid, responses and data 0
host               core reset: histogram reads and target writes SLVERR, START ignored
``irq``            0 in cfg reset, kept through a core reset
timebase           ignored during the tb reset and its handshake, a strobe high at its end is no edge
partition          ``sw_we`` and ``sw_start`` ignored while ``sw_clear``, ``dr_*`` 0
scan               not reset, ``scan_en`` opens every gate
=================  ====================================================================

After the release, the first access of each kind is taken as follows. The
first AXI address handshake completes at the second ``cfg_clk`` edge after the
internal cfg reset falls. A START is accepted in the first ``cfg_clk`` cycle
after the internal core reset falls, also while STAT is still writing its
banks, and histogram reads in that time wait for the writing to end. The first
strobe counted after a tb reset needs one low sample of ``tb_strobe`` after
capture has resumed.

8.6 SLVERR rules
----------------

STAT is the only region whose answer the host interface waits for, and it can
be stopped or in reset. The interface therefore answers for it in two cases.
A histogram low-word read gets SLVERR when STAT is not clocked as the read
arrives or stops being clocked before it answers, including by a core reset.
A target write gets SLVERR, and changes nothing, when STAT is not clocked as
it arrives. Every other access is OKAY, so the host bus never hangs. A
histogram read abandoned after it reached STAT is answered there once STAT
runs again, and the next histogram read waits for that answer, so answers
never mix. The accesses and their timing are tabulated in *Amakihi-BERT Ports
and Registers*, section 5.2.

9 Floorplan and Clocking Plan
=============================

The requirements estimate 24,000 cells per partition and 14,000 for the
top's own logic. The planned size is the measured one at E = 8, the least
engine count for the lane (section 2.6). One engine synthesizes to 4,573
cells, so the eight engines alone take about 36,600 cells, about 80% of the
partition (R01). The design is neither padded nor cut to meet the estimates.
The estimates, the planned size and the size of release 1.2 are given in the
table below.

============================  ==========  ===============  ===============
Level                         Estimate    Planned          Release 1.2
============================  ==========  ===============  ===============
``mlse_chan``                 24,000      47,828 (R01)     43,139 (R26)
``amakihi_top``, own logic    14,000      22,928 (R01)     29,335 (R26)
Placed cells, whole block     --          224,935 (R09)    201,891 (R26)
============================  ==========  ===============  ===============

The planned cells of each level are those of the first synthesis, and the
whole block's those placed in R09. The release 1.2 cells are the standard
cells of the routed levels as the SLVT check counts them, with the clock
tree and the repair and hold buffers, and without the SRAMs. Release 1.2 has
about 10% fewer than planned, mainly because the local clock gates of each
partition (section 8.2) take the enable multiplexers out of the registers,
which brought the routed partition from 49,813 cells in release 1.1 to
43,143 (R23).

9.1 Partition
-------------

The first synthesis of ``mlse_chan`` at E = 8 gave 47,828 cells, of which
the eight engines are about 80% (R01). The plan's 24,000 cells per partition
rested on a smaller engine. E cannot go below 8 at 26.5625 GBd (section
2.6), so E = 8 is the count nearest the plan, and the partition is sized
from its measured area. With its local clock gates, taps and four SRAMs the
partition places 7,362 um^2 (R20). The core is sized as

    core area = placed area x 1.025 / 0.54 = 13,974 um^2,

where the 2.5% allows for the clock tree and hold repair, so that the routed
database lands at 54%. The core height is fixed at 187.92 um, a multiple of
2.16 um (rows and M4 tracks), and the width is rounded up to a multiple of
0.432 um (sites and M5 tracks), so the core is 74.736 um by
187.92 um and the die 76.896 um by 190.08 um (14,616 um^2). The routed
partition of release 1.2 fills 54.82% of its core (R23).

The four sample SRAMs sit in a row above a 9.72 um pin band at the south
edge, next to the ``sw_`` pins, and face each other in pairs (FN, N, FN, N)
so that the write and read logic of two SRAMs shares one channel. Each SRAM
has about 150 pins on one vertical M4 edge. The rows stop 4.32 um short of
that edge, so that the pin wires leave the SRAM free of cells and rail vias,
and the SRAM row starts at 10.8 um, a multiple of the M4 pitch (48 nm), so
that every pin lies on an M4 track. The same two rules hold for the SRAMs of
the top. The beat bits enter below the SRAM that stores them. The ``tgt_`` and ``dr_`` pins are
on the north edge, and ``core_clk`` is on the north edge at the master's east
end. All signal pins are on M5. The partition routes signals on M2 to M6 and
offers its supply as M6 straps at a 5.4 um pitch, which the top reaches from
M7.

9.2 Top and bands
-----------------

The top's own logic of release 1.2 holds 5,285 flip-flops, six regional
clock gates and ten SRAMs (R23). Over a partition the top has only
vertical M7, so every east-west top wire runs in a band on M4 and M6. At the
ASAP7 pitches (48 nm on M4, 64 nm on M6) the two layers give 36.4 tracks per
um. Half of them, less the straps, leaves about 17.5 wires per um for a band.
The band heights follow from their wires as shown in the table below.

=======  ================================================  =====  =========  =========
Band     Wires                                             Count  Wiring um  Height um
=======  ================================================  =====  =========  =========
South    beat 192, write controls 44, start fields 21        257    14.7       19.44
North    four return buses of 52, targets 11, control 40     259    14.8       25.92
=======  ================================================  =====  =========  =========

Each band adds rows for its own logic (the south band's pipeline register and
the north band's gate bank and host logic). The die height is the partition
height plus both bands and the margins, 239.76 um, and the width is twice the
height, 479.52 um. Across the die the four partitions are placed N, FN, N, FN
with 10.8 um channels, the two reorder SRAM columns and the histogram banks
fill the east strip next to the decision pins, and the west strip (69.3 um
wide in release 1.2, R26) holds the ingress and dealer next to the sample
pins. The mirroring puts the
clock pins of CH0 and CH1 on either side of their shared channel, and those of
CH2 and CH3 likewise.

9.3 Clock trunk and gate bank
-----------------------------

``core_clk`` enters at the middle of the north edge. A short buffered trunk
runs to the bank of six regional clock gates (CH0 to CH3, DIST, STAT) placed
in one row at the centre of the north band, 4.32 um below the core top, so
that the six gate arrivals differ only by the bank's own width. Below each
gate its region has its own tree: the four partition branches run down the
two shared channels as matched pairs to the partition clock pins, and the
partition's own tree starts at its pin. The budget is given in the table
below.

==========================================  ===========
Segment                                     Budget ps
==========================================  ===========
Pin to gate bank (trunk)                    100
Clock gate                                  40
Branch and region tree, to every leaf       350
Margin                                      100
Insertion delay, pin to any flip-flop       590 or less
Skew across the block                       100 or less
Skew within a partition                     80 or less
Gate arrivals, six gates                    25 or less
==========================================  ===========

The gate enables are ``cfg_clk`` registers beside the bank. Their path to the
gate gets the period less the difference between leaf and gate latency, about
1000 - 450 = 550 ps at the planned latencies, which the short distance from
the registers to the bank meets. The ``cfg_clk`` and ``tb_clk`` trees are
balanced to the core insertion delay, so that shift needs no lockup latches
and the 2:1 crossings see little skew.

The trees are built in this order at the top. One BUFx12 above the bank
drives the six gate clock pins on one net. A BUFx12 beside each CH gate
drives the branch to its partition, whose clock pin is the only sink. DIST
and STAT then get the planned distribution described below, and the tree
builder builds only the ``cfg_clk`` and ``tb_clk`` trees. The DIST and STAT clusters are then
matched to one target mean latency, the latest of the clusters and the
partitions' own latency without padding. The partition branches are
delayed so that the range of each partition's clock pins is centred on the
range of the clusters' clock pins, since the skew across the block is the
spread of the union of those ranges. The partition's range is read from its
own views. In release 1.2 it is 252.6 to 292.6 ps after the partition's pin
at SS, and the tree stage set the target of the partition pins to 153.0 ps
(R26). ``cfg_clk`` and ``tb_clk`` are delayed to the clusters' mean.

The DIST and STAT sinks lie in every part of the die outside the
partitions, from the sample pins in the west to the reorder SRAMs in the
east, so a tree grown from the gate alone spreads over 150 ps or more. Their
distribution is therefore laid out from the floorplan, as follows.

* Spine. The gate drives one BUFx24 in the bank.
* Arms. The spine buffer drives up to six arms: two along the north band
  (west and east of the bank), one down the west strip, one down the
  channel nearest the east clusters, and two (west and east) down the
  channel nearest their clusters and along the south band. An arm is a
  chain of BUFx16f repeaters at most 90 um apart and ends in a BUFx24 hub
  buffer, which drives up to ten branches.
* Clusters. The sinks of each zone (north band, south band, west strip,
  east strip, each channel between partitions) are grouped into clusters
  of about 120 sinks and at most about 60 um across. Each cluster has a
  branch from its hub, with repeaters where it is longer than 90 um, which
  ends in a BUFx8 cluster buffer at the sink nearest the cluster's centre.
* Leaves. The cluster buffer (BUFx8) drives one level of leaf buffers,
  each at the centre of a group of at most 24 sinks within 40 um. A group
  of up to 8 sinks gets a BUFx4, up to 16 a BUFx6f and up to 24 a BUFx8.
  Each SRAM clock pin gets a BUFx12 of its own on the cluster net, one
  level above the nearest leaf, level with the flip-flops of that cluster.
* Matching. Each cluster's mean latency is raised towards the target by
  BUFx4 delay stages in front of its cluster buffer, about 24 ps each at
  SS, as many as stay below the target (at least one for a cluster more
  than 8 ps short). The last stage of each cluster then takes, of BUFx2
  to BUFx8 and HB1xp67 to HB4xp67, the cell that brings the cluster's mean
  closest to the target, which spans about 16 to 62 ps a stage. The last
  delay stage of each partition branch is trimmed in the same way.
  Padding stands only in front of clusters and partition branches, where
  a branch cannot be made longer without leaving its zone.
* Repair after routing. Routed clock latencies differ from the estimates
  by up to 40 ps (R12), so the routed top is extracted, and the clusters
  are matched and trimmed again, and the partition branches trimmed, on
  the extracted wires before the last hold and slew repair (section 9.6).
  A tree buffer whose clock pins see more than 66 ps at SS takes the next
  larger buffer, which holds the clock-pin slew at typical under 60 ps.

Clock nets are estimated on M5 while the trees are built and are routed on
M4 to M7 at the default width. The latency of each segment at SS is given
in the table below. Only the trunk row is release 1.2's, read on the final
layout (R24). The other rows were read after the tree in R10 and, for the
cluster and leaf buffers, on one STAT path in R21. They were not measured
on release 1.2.

==========================================  ============  =====
Segment                                     ps at SS      Run
==========================================  ============  =====
Pin to gate clock pin (trunk)               36.3 to 36.6  R24
Clock gate                                  23 to 28      R10
Spine buffer (BUFx24, six arms)             29 to 33      R10
Arm repeater (BUFx16f, 90 um), each         42 to 63      R10
Hub buffer (BUFx24, up to ten branches)     48 to 100     R10
Delay stage (BUFx4), each                   24 to 26      R10
Cluster buffer (BUFx8)                      about 38      R21
Leaf buffer (BUFx6f)                        about 32      R21
==========================================  ============  =====

Inside the partition the tree starts at ``core_clk`` with a BUFx12 and is
built of BUFx8 and BUFx12, with leaf clusters of at most 32 sinks within
40 um. A leaf whose sinks and driver span more than 40 um (half perimeter)
is split in two, the second half on a driver of the same size. Each SRAM
clock pin loads 25 fF, about as much as 50 flip-flops, so the SRAMs are
taken off the tree before it is built. Each then gets a BUFx12 of its own
beside its pins, hung on the branch of the nearest leaf of ungated
flip-flops at the level where the SRAM meets the mean latency of the
ungated flip-flops. Each local gate (section 8.2) is taken off the separate
tree that the builder grows for the gates and hung through a BUFx4 on the
branch of its nearest ungated leaf, on the latest net at which its
flip-flops are not later than that mean. BUFx2 delay buffers in front of
its clock pin make up the rest. Wires of the tree are estimated on M5
during the build and routed on M4 to M6.

Each enable path runs from a ``cfg_clk`` edge at its register to the next
``core_clk`` edge at the gate's CLK pin. Synthesis merges the five enables
that always switch together (CH0 to CH3 and DIST) into one register, so
``u_gate_ch0.enable_reg`` launches five of the six paths. In shift the
paths that matter run from ``scan_en`` to the gates' SE pins, and they are
timed from its 3000 ps input delay. The paths of release 1.2 are given in
the table below (``make gate-enables``, with the top's SPEF and the
partition's Liberty models as at sign-off, R24 and R25 alike). Latencies
are at SS, and every figure is in ps.

======  ==========================  =======  =======  =========  ========  =========  ========
Gate    Enable register             Launch   Gate     Setup SS,  Hold FF,  Setup SS,  Hold FF,
        (func)                      latency  arrival  func       func      shift      shift
======  ==========================  =======  =======  =========  ========  =========  ========
CH0     ``u_gate_ch0.enable_reg``   439.7    30.0     235.0      326.6     5062.9     838.1
CH1     ``u_gate_ch0.enable_reg``   439.7    29.9     235.0      326.6     5062.7     838.2
CH2     ``u_gate_ch0.enable_reg``   439.7    29.8     235.1      326.6     5062.5     838.4
CH3     ``u_gate_ch0.enable_reg``   439.7    29.8     235.2      326.6     5062.2     838.6
DIST    ``u_gate_ch0.enable_reg``   439.7    29.8     235.3      326.5     5062.1     838.7
STAT    ``u_gate_stat.enable_reg``  439.6    29.8     332.3      281.1     5062.0     838.7
======  ==========================  =======  =======  =========  ========  =========  ========

The window of the DIST enable is 1000 - 439.7 + 29.8 = 590.1 ps, against
the planned 550 ps, and its setup slack is 235.3 ps at SS. Hold at SS and
setup at FF are not in the table. The sign-off holds ``scan_en`` at 1 in
shift, so it does not time the shift paths, and the check lifts that
constant for them.

9.4 Power grid
--------------

The partition has M2 rails and M5 and M6 straps, with its supply pins on M6.
The top adds M5 and M6 straps over its own areas, M7 straps at a 5.4 um pitch
over everything, and M8 and M9 straps at a 10.8 um pitch that carry power
only, with the top's supply pins on M9. The static drop limit of 3% is shared
as 2% inside the partition and 1% in the top. On the sustained workload the
sign-off power analysis gives the ten SRAMs of the top 42.08 mW and the four
of each partition 16.775 mW, about 4.2 mW (6.7 mA) for each SRAM (R23).

Each partition draws about 41 mA at SS through its M6 pins (25.91 mW at
0.63 V, R23). In R09, with M7 at 10.8 um and M8 and M9 at 21.6 um, the drop
at the partition pins reached 1.33% of the supply, so the upper three layers
are twice as dense. The SRAM rails are M4 bars under the core M5 straps.
In the partition the core M5 straps at 5.4 um cross them directly. In the
top they cross an 8.36 um wide SRAM only once or twice, so every SRAM of
the top has M5 straps of its own at a 1.08 um pitch, joined to its M4 rails
and to the core M6 straps. The top's core straps end at the 1.08 um halo
around each macro, and a rail that lies on the halo's edge is then fed only
along its own length (9.3% VSS drop in R09), so the top's rows above and
below a macro stop one row short of that rail (a 1.35 um vertical halo). The static drop of release 1.2 is 0.53% in the partition
(R26) and 0.51% on VDD and 0.50% on VSS at the top (R24).

9.5 Scan chains
---------------

Every flip-flop is an SDFH scan flip-flop except the first stage of each
synchronizer, which stays a plain flip-flop so that no chain starts, ends or
passes through it. The SDFH has only an inverting output, so each chain
inverts once per flip-flop. The chains are stitched in the layout after the
clock trees at both levels. Each chain holds flip-flops of one clock domain
only, in a serpentine over vertical stripes of the die, and the chains of
one domain that a level stitches differ in length by at most one flip-flop.
A stripe visits its clock leaves in that order and the flip-flops of one
leaf follow each other, so that most shift paths launch and capture on one
leaf buffer. Every port has a buffer of its own, since the last flip-flop of
a chain also drives logic and a scan input may reach a flip-flop directly.
The chains of release 1.2 are listed in the table below (R26). The
partition's eight chains hold 6,992 flip-flops and the top's 40 chains
33,245. The top's ``core_clk`` chains through the partitions are the
partition's own, so they are longer than the ``core_clk`` chains that the
top stitches. The longest chain takes 874 cycles, 8.74 us at 100 MHz.

=========  ================  ======  ========  ================
Level      Ports             Chains  Domain    Length
=========  ================  ======  ========  ================
mlse_chan  ``scan_in[7:0]``  8       core_clk  874
top        ``[31:0]``        32      core_clk  874 (partition ``p`` on ``[8p+7:8p]``)
top        ``[37:32]``       6       core_clk  762 or 763
top        ``[38]``          1       cfg_clk   549
top        ``[39]``          1       tb_clk    152
=========  ================  ======  ========  ================

A shift simulation of the final netlists (``make check-scan``) shifts a
pseudo-random sequence through every chain of both levels and checks that
each chain returns it after exactly its length, with its parity.

9.6 Closure after the trees
---------------------------

The flow repairs the top in the functional constraints with the scan enable
free, which times the scan paths at the functional period. Two kinds of
shift path have no functional twin, the reset pins to their synchronizers
and the stages of a synchronizer between two clocks, which share the one
scan clock in shift. A stage of its own after the trees therefore repairs
hold in the shift constraints at the synchronizer inputs only, with a
margin of 40 ps, since routing added up to 24 ps to these paths (R12).

The repair margins of the top grow towards the end of the flow as the
wires become known. They are given in the table below.

===========================  ===========  ============  ==============
Stage                        Slew margin  Hold margin   Parasitics
===========================  ===========  ============  ==============
After the trees              15%          10 ps         placement
Shift, synchronizer inputs   none         40 ps         placement
Global route                 30%          15 ps         global route
Routed top (eco.tcl)         15%          10 ps         extracted, new
                                                        nets from placement
Routed top, boundary paths   none         23 ps         the same
Second route (eco_drive)     none         10 ps         extracted
===========================  ===========  ============  ==============

Every top stage times the partitions by their calibrated views, as the
sign-off does. The paths from the input ports and through the partition
pins still read less hold slack at sign-off than in the flow's own session,
for two reasons. The flow times both corners in one session, so its port
budgets count from another register near the mean clock arrival than a
sign-off session of one corner does. The flat timing also counts the
partitions' flip-flops in the mean arrival. These paths are therefore
repaired once more on the routed top with a boundary margin of their own.

The margin is derived from the residual, the flow's hold slack less the
sign-off's, at every boundary endpoint within 100 ps of failing in the
flow. ``make top-boundary-hold`` measures it on one database: the flow's
session writes the netlist and parasitics, which one session for each
corner reads as sign-off does and one reads flat, so that the wires are
the same in all of them. The largest residual is then covered, and the
hold margin of 10 ps is added for the second route, as on every path. On
the database of R21 after global route the residuals at SS and FF in func
were as given in the table below.

==========================  ==========  ============  ====================================
Reference                   Endpoints   Residual ps   Endpoint
==========================  ==========  ============  ====================================
Sign-off views, SS          350         6.4           ``s_axi_rvalid_reg/D``
Sign-off views, FF          712         5.4           ``u_host_axi.state[0]_reg/D``
Flat, SS                    342         13.0          ``u_reorder.return_block[21]_reg/D``
Flat, FF                    607         10.9          ``beat_data[12]_reg/D``
==========================  ==========  ============  ====================================

The boundary margin is therefore 13 + 10 = 23 ps. With the partitions'
models as written in place of the calibrated views, the same database gave
a residual of 20.1 ps (13.6 ps at the partition pins in the views), which
the check rejects (``make top-boundary-hold-bad``). Shift mode was not
measured, and the residuals were not measured on release 1.2.

The routed top is extracted and repaired once more (``make top-eco``, at
eight threads and with a time bound of 90 minutes). The clusters and
partition branches are matched and trimmed again on the extracted wires
(section 9.3), slew, hold and setup are repaired, and only new and resized
cells move in legalization. A net that the repair makes or changes is timed
from a placement estimate; the extracted values stand for all others. The
router cannot take the changes into the routed top incrementally (R15), so
when any cell changed every wire is removed and the top is routed again
with the settings of its first route, in sessions of their own.

The second global route reads the constraints, so that it routes the clock
nets on the clock layers (M4 to M7) ahead of the signals, as the first one
does. Every clock net that the repair leaves as it was keeps the first
route's global route, so that the detailed router follows the topology on
which the clusters were matched; only the clock nets that the repair made
or changed (the new delay stages and the nets they cut into) get a new one.

The second route rebuilds every signal net, and a long net can come out
with more wire than the repair saw. The last stage (``eco_drive.tcl``)
therefore reads the second route's extracted parasitics and gives the
driver of each pin over its slew limit its SLVT twin. The two cells have
the same outline, pins and obstructions in the kit's LEF, so no cell moves
and no wire changes. A swap that would leave a hold path through the driver
under 10 ps of slack is undone. In release 1.2 five drivers were swapped
(R23).

A net still over its limit after the swaps gets a repeater of its driver's
master half way along its routed wire (``eco_slew.tcl``). The partition
obstructs M1 to M6 and M7 runs upright, so a net from the channel east of
a partition to the channel west of it goes round through the band above or
below it, and the point half way along the wire lies in the band, where
cells can be placed. In release 1.2 two such nets left the second route at
331 and 322 ps with SLVT drivers, on 200 um of M2 and M3 (R23). Routed
again alone they read 300 to 367 ps, as the router's path varied, and with
the repeaters the four pins read 110, 83, 100 and 63 ps (R24).

A clock net whose pins see more than 150 ps at SS is routed again alone.
Its loads more than 60 um from the buffer that drives it move to a repeater
of the buffer's master, half way between the buffer and their centre. If a
delay cell drives it, the cell becomes a buffer. In release 1.2 the net of
a reorder SRAM branch reached 130 um from its buffer and read 171 ps at
SRAMs 6 and 7, which made them the block's latest sinks, and the second
partition's last delay stage was an HB1xp67 driving 76 um (306 ps, R23).
That stage takes an RVT BUFx2 and its branch buffer its RVT twin, which were
chosen on R23's routed wires as the pair that brings the partition's clock
pin nearest to the trim's target (186.3 ps at SS against 185.1 ps). A BUFx4
there gave 144.8 ps and flat hold at FF of -5.9 ps. With the repeater the
SRAMs' clocks arrive 9 ps earlier, at 527.5 ps, and are still the latest
sinks, and the block skew is 94.3 ps (R24).

The new cells move into free sites beside their places, with every other
cell fixed. The changed nets are then routed with every other wire held
(``eco_patch_route.tcl``), and the router's rule check over their window
must find no marker that the start database lacks.

9.7 Power recovery after routing
--------------------------------

Both levels end with a recovery stage on the routed database
(``flow/recover.tcl``). It gives a cell the next slower threshold voltage
of the same function and size (SLVT to LVT, LVT to RVT) wherever the setup
slack allows. The kit's twins have the same outline, pins and obstructions,
so no cell moves and no wire changes, and the stage times the level on the
parasitics of the routed wires. The routed level takes no new buffer, so
the stage first mends hold. Each endpoint under the 10 ps hold margin gets
the RVT twin of the flip-flop that launches its worst path, which is about
8 ps slower from clock to output at FF. These swaps are taken back under
the rules below, and the endpoints they mend set the hold that the bands
may not thin. Cells are then taken in bands of their worst
setup slack, from 250 ps down to 15 ps. After each band the level is timed
in the functional constraints at SS, TT and FF, and swaps are taken back as
follows.

* Setup. On each path that ends under the setup margin, the swapped cell
  with the longest delay on the path goes back, until no such path is left.
* Hold. On each path that ends under the 10 ps hold margin, every swap on
  the path or on its nets goes back. With none there, the swapped
  flip-flops on the clock nets of the path's registers go back, because a
  swapped flip-flop loads its clock net less.
* Slew and capacitance. At each new violator, every swap on its net goes
  back.

The shift constraints are judged in the same way on the result, in a
session of their own. An endpoint that was already under a margin may lose
at most 0.2 ps, because a swap changes input and clock-pin loads that no
path report shows, and it may never fall below the level's worst slack
before recovery. Clock tree cells, clock gates, latches, tie cells and the
SRAMs are never swapped, and flip-flops only to mend hold. The RVT
flip-flops load the clock 4% less than the LVT ones, which moves the tree's
latencies (R22). Cells
are visited in order of name, so the stage gives the same database at its
fixed thread count.

The setup margin is 10 ps at SS. It covers two differences between the
stage's timing and the timing that the level finally meets.

* Extraction. The stage extracts the routed level before it is filled,
  and the sign-off extracts the final layout again. On release 1.1's
  partition the stage read 70.5 ps of setup at SS and the sign-off
  70.7 ps, a difference of 0.2 ps (R22). In release 1.2 the stage and the
  sign-off read the same worst setup at SS to the tenth of a picosecond,
  +10.2 ps in the partition (R23) and +10.1 ps at the top (R24).
* Input transitions. Inside the top the partition's inputs are driven by
  the top's cells and not by the driving cell of its own constraints. In
  release 1.2 the flat setup at a partition input moves by up to 11.3 ps
  at SS (``sw_data[27]``, 5.1 ps at FF) between an ideal input transition
  and the constraints' BUFx4 drive (R26, *Amakihi-BERT Integration Notes*,
  section 6).

The margin was derived as 0.2 + 6.5 = 6.7 ps, rounded up to the next 5 ps,
where 6.5 ps is the input transition figure of release 1.0's partition
(R15). With release 1.2's 11.3 ps the sum is 11.5 ps, which exceeds the
10 ps margin. The top's sign-off and its flat timing see the real
transitions at the partition inputs, and both pass with +10.1 ps of setup
at SS (R24). The difference is therefore covered at the top, and the
margin is kept.

Downsizing is not part of the stage. A smaller size has other pin shapes,
so every changed cell would need its nets routed again. In a trial on
release 1.1's partition after the swaps, the 688 cells with a smaller
allowed size and 50 ps of setup slack or more took that size, and the power
at SS with the timer's default activity rose by 0.02 mW (R22). The
flip-flops' internal power rose by 0.11 mW, more than the smaller cells
saved.

10 Verification
===============

10.1 Testbench runs
-------------------

The self-checking testbench ``tb/amakihi_tb.sv`` drives the top level at its
ports only. Each of its twelve runs is named by its ``+test`` argument and
plays one or more cases from ``tests/cases``, which the reference model
writes with the expected outputs, registers and histogram of every
measurement. The model covers one measurement from its start. It leaves out
resets, the host interface, clock control, the timebase and bank swaps during
traffic, so the checks of those take their expected values from this
specification and from *Amakihi-BERT Ports and Registers*. The runs and the
source of their expected values are listed in the table below.

============  ==============================================  ============================================
Run           Content                                         Expected values from
============  ==============================================  ============================================
workload      6000 beats at 5 in 6, throughput and activity   model, throughput bound of section 1
nominal       15000 beats at 425 in 512, a scrambled target   model
              table on a noisy channel
adapt         adaptation from wrong targets, 327 link losses  model
reset_access  an access in the first cycle after each reset,  specification, sections 8.2, 8.5 and 8.6,
              timebase reset in traffic, link lost            and ports and registers, sections 5 and
              mid-block, region clocks across each reset in   6.1; the cases from the model
              and out of a measurement
swaps         swaps between the halves of 48-bit reads, in    specification, sections 6.4, 8.1 and 8.4;
              a burst, with the link down, a bank read at     the sums of the intervals against the
              the moment BANK_READY rises, and scan shift     model's totals
              entered and left
stopstart     STOP in traffic and in the gap after the last   specification, sections 8.2 and 8.3; the
              beat, region clocks through the start and stop  cases from the model
              sequences
contract      the input contract at its limit and broken,     model; OVERRUN and ``irq`` from ports and
              whole blocks late, start commands just after    registers, section 6.4
              a start, pending blocks replaced (counts and
              missing beats that follow from timing only)
stat_stopped  histogram and target access with STAT           specification, sections 6.5 and 8.3, and
              stopped, strobes during a stop, core reset in   ports and registers, sections 5.2 and 7
              a read, reads and a TARGET write across the
              close of STAT
resets        each reset alone and all together from a        specification, section 8.5, and ports and
              random state in traffic, and in each cycle of   registers, section 6.1
              a transfer
prbs          lock loss with both patterns, dropped events,   model
              whole beats in error
counters      200,000 looped beats across the carries of      ports and registers, sections 6.5 and 6.8;
              ``BEATS`` and the interval beat count, and a    the bank against the testbench's statistics
              histogram counter taken across 2^32             rebuilt from the ports
host          write strobes, a slow master, reads after STAT  ports and registers, sections 5, 6 and 7;
              is reopened, STAT opened alone for a bank read  specification, sections 8.2 and 8.3
============  ==============================================  ============================================

10.2 Checks in every run
------------------------

Every run checks the following at the ports, whatever its case.

* Each output beat leaves exactly ``N`` cycles after its input beat, and its
  decisions, error flags and lock equal the model's where the case is
  predicted. Outputs hold while ``dec_valid`` is 0.
* A statistics shadow is rebuilt from the output ports and compared with every
  bank that is read whole.
* The AXI4-Lite master checks that a response follows its own request and
  holds until it is taken.
* Each region's clock is counted at the clock pins of its SRAMs (the sample
  stores of each partition, the reorder SRAMs for DIST and the histogram
  banks for STAT). Every region edge falls on a ``core_clk`` edge, one at
  most in a cycle, and all SRAMs of a region see the same edges. Outside scan
  shift and the resets that follow it, CH0 to CH3 and DIST receive their
  edges in the same cycles, DIST never without STAT, and ``dec_valid`` is 0
  in every cycle in which DIST receives no edge.

The reorder relies on each engine returning the halves of a block in order,
because its tag counts completed words and would take a later word for a
missing earlier one. The testbench therefore carries its own models of the
two SRAM macros, with the behaviour of ``rtl/macros``. The reorder SRAM model
asserts on every write that the block slot's halves arrive as word 0 lower,
word 0 upper, word 1 lower and so on to word 4 upper, and the run fails
unless all eight reorder SRAMs were checked. A block may begin again at word
0 after a clear or reset. The histogram SRAM model can replace the count
bits of one word at an edge where no read-modify-write of that word is in
progress, which is how the counters run takes a counter across 2^32.

10.3 Changes that no input can show
-----------------------------------

Six single-bit changes of the RTL leave every output unchanged under any
input, for the reasons below. The mutant check counts them as survivors
when its sample draws them, because its proof does not finish on the top
level. The sample varies from run to run on the same RTL, and release 1.2
left six survivors in R24 and four in R25 (mutants 9, 90, 98 and 100), all
of them among the six changes below.

A histogram read that finds an earlier request unanswered waits in the host
interface (``hist_state == HIST_STALE``). This state is never entered. A
request is left unanswered only when STAT stops first, and a read that
arrives while STAT is stopped is refused without a request. STAT runs again
only after a START or a ``CONFIG`` write (a core reset removes the request),
and it is running by edge ``H+2`` of that write. The next read reaches the
histogram logic no earlier than edge ``H+6``, because the write response
comes at ``H+2`` and the next address handshake at ``H+5`` at the earliest.
The statistics region answers the old request within four core cycles of
running again (one cycle of bank refresh at a start, two pipeline stages and
the answer register), that is by ``H+4``. The smallest gap seen in
simulation is five core cycles.

The first-symbol flags of an engine (``stage_first``) are cleared by the
partition's clear, but need not be. A flag left in the four-stage pipeline by
a clear only restarts the path metrics and makes the packer take the block
fields, with no valid symbol behind it. Both actions are repeated by the next
block's own flag before any of its decisions is packed, and the flags leave
the pipeline four cycles after the clear, while the next block's symbol 0
reaches the engine at least 21 cycles after its start.

The tag write of partition 2 in the reorder does not need the half's valid.
The return registers hold the last half that the partition sent, so a write
without a valid repeats the last upper-half write with the same values. The
only other case is the few cycles after a START, before the partition's own
clear has reached its return registers. These cycles give the tag entry of
the previous measurement's last block ``K`` a count of five, with the epoch of
``K``. The first block of the new measurement that uses this entry is below
128, and it is always decoded, because a block is dropped only when its
start finds another one pending (section 3.6), which takes more than five
rounds of back-to-back beats. Its own first
upper half then replaces the entry for every later block of that slot. Before
that, the entry reads absent, as a cleared one would, unless ``K`` is in epoch
0 and this block is ``K`` itself. That block starts at most 104 cycles after
its first payload beat is accepted in cycle ``a`` (83 cycles when its own
beats are spread by idle runs, or 8 cycles plus 32 for each of at most three
earlier rounds of back-to-back beats, each 32 cycles short of an engine's
192). Its word 0 upper half then reaches the reorder by ``a + 204``, before
word 0 is read at ``a + N - 5 = a + 323``, so no read finds the stale entry.

A beat waiting in the ring of the statistics queue need not count towards
``queue_holds``, which ends the drain of the old bank. Beats leave the queue
in the order in which they entered it. The head register holds the oldest
beat, a beat is put in the ring only while the head register is occupied, and
the head register is refilled from the ring whenever the ring holds a beat.
Each beat carries the bank that was active when it was pushed. A swap request
is taken only when no drain is in progress, and a drain ends only when
nothing of the old bank is left, so the beats of the old bank are always the
oldest in the queue. A ring entry of the old bank therefore always comes with
a head register of the old bank, which already holds the drain. Only the swap
of a START is taken without waiting for a drain, and it always finds the
queue empty. A START is taken only in IDLE, which is entered after a core reset,
which empties the queue, or at the quiet edges of a stop, at which STAT has
drained. No beat reaches STAT in IDLE, because DIST is stopped. The flag of
the active bank is not used.

An engine's clear need not leave its stage flags (``stage_valid``) all
zero: with bit 1 set, one flag without a first-symbol flag reaches the
packer two cycles after the clear. It counts the packer's step from 0 to 1
and makes its decision valid for one cycle. A half is packed only at a step
whose payload step (step less 31) ends in 15 and lies below 160, which step
1 does not give, and the next block's symbol 0 sets the step to 0 again
before any of its decisions is packed, at least 21 cycles after the clear.

When a read's response comes, the host interface's state need not move to
the code of READ_RESPONSE (5): with bit 1 set, it moves to 7, which no
state of the enumeration uses. The state machine's default branch serves
both codes alike, and no other logic compares the state with READ_RESPONSE
or with 7.
