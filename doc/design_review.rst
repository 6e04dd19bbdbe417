.. ============================================================================
.. design_review.rst
.. Review findings of the Amakihi-BERT plan
.. ============================================================================

=====================
Design Review Results
=====================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, and the plan was
changed before the design was written. The table gives each finding with its
fix and the testbench run or flow run that covers it. Testbench runs are named
by their ``+test`` argument. DR16 is a fault of release 1.0, found after its
sign-off and fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - At 5 beats in 6 cycles one engine's blocks come exactly 192 cycles
       apart. An engine that takes a block only after its last ACS step is
       busy about 195 cycles and overruns the reorder after about 13 blocks.
     - high
     - The engine is a pipeline that takes a block every 192 cycles. A
       first-symbol flag swaps in the shadow targets and restarts the path
       metrics (specification 3.5).
     - ``workload`` and ``nominal``: every output beat against the model,
       thousands of blocks
   * - DR2
     - A reorder word holds only 32 decisions, so the sample of symbol 31 has
       no room and an adaptation unit fed from the reorder cannot form its sign.
     - high
     - Adaptation takes its updates from the four return buses, lowest
       partition first, one a cycle (specification 7).
     - ``adapt``: exact final targets against the model, from a wrong start
   * - DR3
     - The first block after reset has no head, so four-state simulation
       turns every metric and flag to X. A link lost mid-block leaves the
       block unstarted and the reorder outputs stale words.
     - high
     - Fixed head with zero metrics. A block is closed after 16 idle cycles,
       filled and started. A tag check on every reorder read.
     - ``reset_access``, ``resets``, the four-state reset simulation
   * - DR4
     - At a high error rate the pre-counts flushed after a swap land in the
       wrong interval, and a 48-bit read can tear across a swap.
     - high
     - Old-interval events drain into the old bank, first update writes,
       bank-ready after the drain, low-half read latches the high half.
     - ``swaps``
   * - DR5
     - Stopping the regions mid-measurement freezes a loaded pipeline, and the
       next start joins two distant points of the stream into one block.
     - high
     - Start and stop sequences in clock control (specification 8.3).
     - ``stopstart``
   * - DR6
     - One 5-in-6 contract for every engine count gives N no worst case at
       E = 6 and sets false overrun at E = 10.
     - medium
     - Contract of ``20E`` beats in 192 cycles, N derived for each E,
       overrun only for a busy engine.
     - ``contract``
   * - DR7
     - An interval edge while every region is stopped loses toggles, and a
       histogram read while STAT is stopped or in reset hangs the host bus.
     - medium
     - The timebase is brought into the cfg domain only. Histogram reads get
       SLVERR while STAT is stopped or in reset, also when already in flight.
     - ``stat_stopped``
   * - DR8
     - The north band east of CH3 needs 471 wires, about 18.5 um, where the
       outline gave both bands 25 um.
     - high
     - Returns as 32-bit halves, targets as index and value, band heights
       from track demand.
     - trial global route of the top with no overflow on any layer (run
       record R06), band derivation in specification 9.2
   * - DR9
     - At 60 x 140 um the partition is about 55% at synthesis and 58 to 65%
       once scan, the tree and repair are in.
     - medium
     - The partition is sized for 54% on the routed database from the first
       synthesis count.
     - floorplan check on the placed database
   * - DR10
     - After a stop the timebase keeps running. Strobes then swap away the
       final histograms, and without a strobe the next start adds its counts
       to the old interval.
     - high
     - Swap requests are ignored once the banks are final. Each start takes
       a swap into the bank that does not hold the latest results.
     - ``stat_stopped``, ``stopstart``
   * - DR11
     - The 425/512 pattern has three idle cycles in a row, which a rule of one
       idle cycle declares a lost link. A burst moved by one cycle finds its
       engine busy.
     - high
     - Link loss only after 16 idle cycles. The contract counts the missing
       rows of a link loss, and a start waits up to 64 cycles for its engine
       (specification 3.6). Both are counted in N.
     - ``nominal``, ``contract`` (with ``link_losses``)
   * - DR12
     - After a link gap the reorder reads word 2 of a filled block for the
       first beat of the next block, and every later flag pairs with the wrong
       sample.
     - high
     - A first-beat mark travels with each beat in the valid delay and moves
       the read address to word 0 of the next block.
     - ``reset_access`` and ``adapt`` (a case with 327 link losses, every
       later beat checked against the model)
   * - DR13
     - A stop or link loss fills the tail with a fixed level, which is decoded
       normally and can turn a correct last symbol into a counted error.
     - medium
     - Every filled symbol (head, payload or tail) has all branch metrics
       forced to zero.
     - ``adapt`` (the same case, with a noisy channel where filling changes
       decisions) and ``stopstart``: no false error at a close
   * - DR14
     - While the link is down DIST is still clocked but no beat arrives, so a
       swap that waits for a beat boundary never happens and bank-ready stays
       low.
     - medium
     - A swap is taken in the first statistics cycle after the request,
       with or without a beat.
     - ``swaps``: strobes during a link gap
   * - DR15
     - The valid delay repeats smp_valid, so dec_valid keeps toggling after
       the last accepted beat and can freeze high when the gates close.
     - medium
     - Only accepted beats enter the valid delay, and the stop sequence waits
       for dec_valid low before closing the gates.
     - ``stopstart``: source keeps sending after the stop
   * - DR16
     - A cfg reset withdraws the start-time request while the request may
       still be in the ``tb_clk`` synchronizer. A START written in the first
       cycle after the reset raises a new request before the old
       acknowledge arrives, completes against it and takes a time count
       from before the START (found in release 1.0).
     - medium
     - No request is raised for 20 ``cfg_clk`` cycles after the internal cfg
       reset, by which time the handshake is at rest (specification 8.5).
       Fixed by the release 1.1 ECO.
     - ``cfg_reset_start``: a minimum cfg reset 0 to 23 cycles into a START,
       at every 0.4 ns ``tb_clk`` phase and at random, then a START at once
