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
Latency                   N = 264 core cycles from sample pin to flag output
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
document counts from it. The beat is accepted in cycle ``a_b + 1`` when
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
open block at once in the same way, but counts neither. After a close, the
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

The contract gives the two properties that the engines rely on. Blocks for
one engine are ``20E`` beats apart, and their tail beats (``5k+5`` and
``5(k+4E)+5``) enclose ``20E+1`` beats, which cannot fit in 192 cycles, so one
engine's start commands are at least 192 cycles apart. The 15-cycle gap bound
fixes the latest time of every beat of a block after its first, and so the
worst-case latency (section 4.4). A gap of 16 cycles is a link loss.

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
than 16 cycles later, or when another start is already pending for that engine.
In the second case the newer command replaces the pending one, and the older
block is never decoded. Its words are then missing at the reorder (section 4.3).
A late block still starts, but its words can miss their read time.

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
against about 45 blocks in flight.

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
the input contract. The worst case is the last payload word of a block whose
tail arrives as late as the contract allows. Word 4 is beat ``5k+4``. The tail
beat may follow it by up to 16 cycles, and the start may wait up to 16 cycles
for its engine before overrun. From the start, the engine decides the last
symbol of word 4 (block symbol 175) at step 190, and the upper half then waits
up to ``E - 1`` cycles for its return slot. The fixed pipeline delays are
listed in the table below (section 4.5).

4.5 Fixed delays
----------------

The delays that make up ``N`` are listed in the table below, measured on the
RTL at E = 8.

The table is completed from the implementation in section 11.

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
and the bit-error mask, with a resync mark when the run of checked beats was
broken.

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

A beat can hold up to 32 errors, so it can produce far more events than a
single-port SRAM can absorb. The unit therefore takes at most five events from
each beat, in a fixed order, and counts the rest as dropped:

* E1, the error of the lowest symbol index, and E2, the error of the highest
  (merged into one entry of count 2 when both have the same bin);
* B, the first burst end of the beat (or the burst ended by a resync);
* G, the gap event at the first error of the beat;
* C, the codeword event when the beat completes a codeword.

The exact lengths of B and G are formed from the running state (burst length
and clean count carried from the previous beats), so a taken event always has
its exact bin. Error, burst and gap events that are not taken are counted as
dropped in the same cycle.

6.3 Pre-count queue and flush
-----------------------------

The taken events of a beat form one bundle, which is pushed into a four-entry
queue one cycle later. When the queue is full, the whole bundle is dropped and
its events are counted. The flush drains the oldest bundle's events in order
by read-modify-write on the active bank's SRAM: a read, then a write two cycles
later of ``(touched ? old : 0) + count``. Back to back this gives two events in
four cycles. A word's first update in an interval writes instead of adding,
because a touched bitmap of 256 bits per bank records which words belong to
the current interval. A read of an untouched word returns 0, so a bank needs no
clearing pass. After a core reset both banks are written as untouched in 256
cycles before any other port operation.

6.4 Swap, drain and bank ready
------------------------------

The cfg side sends a swap request for every timebase interval (section 8.5).
The statistics region takes it in the first cycle it sees it, whether or not a
beat is present, and a beat in that cycle counts wholly in the new interval.
The new active bank starts with zero flip-flop counters, an empty touched map
and its ready status low. The old bank keeps its pre-counted events, which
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
