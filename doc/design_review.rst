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
     - the routed top, with 0 router violations and 0 DRC violations on the
       sign-off's sample of 231 of 1,152 windows (R24, R26), and the band
       derivation in specification 9.2
   * - DR9
     - At 60 x 140 um the partition is about 55% at synthesis and 58 to 65%
       once scan, the tree and repair are in.
     - medium
     - The partition is sized for 54% on the routed database from the first
       synthesis count.
     - floorplan check on the placed database, utilization check on the
       routed one (54.82%, R24)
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
       from before the START.
     - medium
     - No request is raised for 20 ``cfg_clk`` cycles after the internal cfg
       reset, by which time the handshake is at rest (specification 8.5).
     - ``cfg_reset_start``: a minimum cfg reset 0 to 23 cycles into a START,
       at every 0.4 ns ``tb_clk`` phase and at random, then a START at once

2 Release 1.2 Local Clock Gates
===============================

Release 1.2 puts 49 local clock gates into each partition, in front of the
shadow and active target sets with their block fields, the holding register
and the three store words of each engine, and the target file
(specification 8.2). The change was reviewed in the same way as the plan, by
working cases through the gated RTL, the partition flow and the project's
clock checks, and comparing each result with the ungated RTL. The partition
RTL of release 1.2 is the reviewed one, and each finding is given with its
state on release 1.2.

2.1 Runs
--------

The review's figures come from the runs in the table below. The two
partitions were built from their own commits with the same flow scripts and
settings, at three threads, as far as the clock tree and its repair
(``5_cts.odb``). Netlist and SPEF were then written from placement
parasitics, and the project's clock check (``scripts/clock_check.tcl``, func
mode, SS) was run on them. These are not routed or sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Sources and flow
     - Result
   * - base
     - release 1.1 (f76a46d)
     - insertion 293.8 ps, skew 27.1 ps, 1,004 hold endpoints and 2,627
       hold buffers, 8,300 um^2
   * - gated, flow of 2fba0aa
     - 2fba0aa
     - four SRAM clock pins behind local gates, insertion 359.0 ps (FAIL
       against 350 ps), skew 56.6 ps
   * - gated, flow of 77217af
     - 2fba0aa RTL on the same placement, CTS with the flow of 77217af
     - insertion 341.2 ps, skew 38.8 ps, 3,617 hold endpoints and 6,463 hold
       buffers, 7,957 um^2
   * - base, flow of 3df682f
     - release 1.1 with the partition flow of 3df682f (SRAMs three levels
       above a leaf, RVT hold buffers), not yet on the gating branch
     - insertion 308.1 ps, skew 39.9 ps, 421 hold endpoints and 1,348 hold
       buffers, 8,190 um^2
   * - gated, flow of 3df682f
     - 2fba0aa RTL with that flow merged onto 77217af (a clean merge)
     - insertion 344.5 ps, skew 42.1 ps, 1,147 hold endpoints and 2,247 hold
       buffers, 7,643 um^2
   * - equivalence
     - ``scripts/gate_equiv.sh``
     - the three gated modules equal to release 1.1 (PASS), the damaged
       twin fails
   * - enable mutants
     - ``scripts/gate_mutants.sh``
     - 9 of 10 enable mutants caught by the top bench, 10 of 10 with the
       target file bench
   * - sign-off mutants
     - ``signoff run signoff/mlse_chan.toml --only mutants,coverage``
     - coverage and mutants PASS, two survivors in ``engine_acs``, as before
       the change
   * - enable paths
     - ``scripts/gate_enables.tcl``, func, SS, on the gated partition after
       the tree
     - 49 of 49 paths met, worst setup slack 439.5 ps
   * - scan shift
     - ``scripts/scan_shift.sh chan``, on the same netlist
     - 8 chains and 6,992 flops PASS, FAIL with one local gate's SE tied low
   * - gate simulation
     - ``signoff run signoff/mlse_chan.toml --only gatesim``
     - the four partition runs pass on the gated synthesis netlist from three
       random starts and from all ones; the final netlist was not there
   * - four-state reset
     - ``tb/run_reset_x.sh`` on the gated RTL
     - RESET X PASS

Hold at FF, routed skew, power and IR drop need a routed database, so they
were judged on release 1.2. The partition passes every sign-off check,
gate-level simulation included, with hold +4.8 ps at FF (R23) and a static
IR drop of 0.53% (R26). The top signs off with hold +5.9 ps at FF, and its
flat hold at FF is +4.3 ps (R24). Routed skew and power are given with LG2
and LG3.

2.2 Findings
------------

The findings are listed in the table below, each with the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LG1
     - The partition flow hangs each SRAM clock pin on the nearest leaf that
       ``clock_net_descends`` places below ``core_clk``. That walk follows the
       first input pin of each cell, which on the ICG is ENA, and reaches
       ``core_clk`` through the enable's flip-flops, so gated leaves qualify.
       In the gated partition SRAMs 0 and 1 were hung below the gated nets of
       store word 1 of engines 7 and 1. They would then be clocked only in
       the cycles in which that word loads, about one in 27 on the workload,
       and the RTL bench cannot see it.
     - high
     - The walk stops at an ICG, and the clock check fails an SRAM clock pin
       behind a local gate.
     - Clock check on the gated partition: ``FAIL 4 SRAM clock pins behind a
       local gate`` with the old walk. On release 1.2 it passes in both modes
       at every corner, and its twin with an SRAM moved behind a local gate
       fails (R23, R25)
   * - LG2
     - The tree builder takes the 49 ICG clock pins as macro sinks (``Clock
       net "core_clk" for macros has 49 sinks``) and gives them a tree of two
       or three buffers beside the five-level register tree, and each gated
       net then gets a tree of its own. The partition insertion rises from
       293.8 to 341.2 ps, 9 ps inside the 350 ps partition budget, and the
       skew from 27.1 to 38.8 ps. With the flow of 3df682f the insertion
       rises from 308.1 to 344.5 ps and the skew from 39.9 to 42.1 ps. The
       partition's 36 to 47 ps more latency also reaches the top's insertion
       and block skew.
     - medium
     - Each local gate hangs on the register tree through a buffer of its
       own, on the latest net at which its registers are not later than the
       free registers' mean, and delay buffers make up the rest (R20). The
       top balances its regions to the partition latency.
     - The clock checks of release 1.2 pass in both modes at every corner.
       The partition reads insertion 331.2 ps and skew 42.3 ps, with 7,000 of
       7,000 sinks behind at most one local gate (R23). The top reads
       insertion 527.5 ps, block skew 94.3 ps and skew within each partition
       42.3 ps (R24)
   * - LG3
     - Hold repair after the tree grows from 1,004 endpoints and 2,627
       buffers to 3,617 endpoints and 6,463 buffers. Before repair, with no
       margin, the base has 487 hold endpoints and the gated partition 1,492,
       and the new ones lie between gated and free registers (465 gated to
       free, 339 free to gated, 216 between two local gates, against 17 in
       all in the base), at up to 31 ps. Of the buffers, 2,571 feed gated
       registers (216 in the base), among them the holding register and the
       store words, whose inputs toggle in most cycles. In the partition's
       sign-off power of release 1.1 on the workload, 2,686 hold buffers draw
       0.387 mW, 0.144 uW each, so the 3,836 added buffers cost about
       0.55 mW (an estimate) of the 1.8 mW that the RTL change rows of
       *Amakihi-BERT Release Notes*, section 5, expect the 49 gates to save.
       Half of the 730 um^2 that the enables' multiplexers gave back at
       synthesis is spent again.
     - medium
     - The fix of LG2, scan chains stitched after the tree, leaf by leaf,
       and RVT hold buffers (R20).
     - Partition sign-off power on the workload (R23). The routed partition
       has 3,039 hold buffers drawing 0.296 mW, against 2,686 and 0.387 mW
       in the ungated release 1.1, and draws 25.91 mW in all, against
       29.39 mW. The hold buffers did not return to the base's count
   * - LG4
     - The top holds ``tgt_index`` and ``tgt_value`` between target updates,
       so no run of the top bench shows whether the target file loads only
       with ``tgt_valid``. With the target file's gate held open, the file
       takes the held value again in every cycle and every run passes, while
       a partition driven as its interface allows (index and value changing
       while ``tgt_valid`` is low) takes wrong targets in 19,997 of 20,000
       cycles. Enables held high or low on the other four groups are caught,
       by ``adapt`` (shadow and active held high) or ``workload``.
     - low
     - A partition run in which index and value change while ``tgt_valid``
       is low (``tests/gating/chan_targets_tb.sv``, with the target file
       alone), or a sentence in the interface that the two hold between
       updates.
     - ``scripts/gate_mutants.sh`` on the reviewed RTL: 9 of 10 enable
       mutants caught by the top bench, the target file's held open
       surviving, and 10 of 10 with the target file bench. The bench runs in
       CI as ``make check-targets``, and its twin ``make check-targets-bad``
       holds the file's gate open and must fail.
   * - LG5
     - The interface gives ``scan_en`` as unused in the RTL, and the partition's
       sign-off configuration says of it that the RTL only declares the scan
       ports. Since 2fba0aa it holds all 49 local gates open, so a partition
       model or test written from the interface would leave the gated
       registers unclocked in shift.
     - low
     - The interface row says that ``scan_en`` at 1 opens all 49 local
       gates and is 0 in functional mode, and the ``[[inserted]]`` reason of
       the partition's sign-off configuration says that the RTL uses it only
       for that.
     - Scan shift simulation on release 1.2: the partition's eight chains
       (6,992 flip-flops) pass, and the twin with the SE pin of one local
       gate tied low fails (``make check-scan-bad``, R23, R25)

2.3 Cases without a fault
-------------------------

Each of the cases below was worked through the change and found correct. The
run that covers it is named with it.

- Load conditions. Every gated register loads at exactly the edges at which
  its release 1.1 enable selected it, and a store word whose pointer would
  reach 3 loads in neither version. The equivalence run proves this for the
  three changed modules, and its damaged twin (a holding gate shut while
  ``out_req`` is high) fails.
- Resets. None of the gated registers has a reset, and each is loaded
  before it is read after ``sw_clear``. The enables of the shadow,
  active, holding and store gates come from registers that ``sw_clear``
  clears, so those gates stay shut during a clear. The target file gate
  follows ``tgt_valid``, which is taken during a clear. The
  four-state reset run passes, and the gate simulation passes from random
  and all-ones starts, so an ICG latch that powers up either way does no
  harm.
- Enables. Each ENA is a function of ``core_clk`` registers of the same
  partition (``starting``, ``input_valid`` with ``input_index``,
  ``second_valid`` with ``second_engine`` and ``write_pointer``,
  ``decision_valid`` with ``step``, ``update_valid``), with no path from
  another clock or from an asynchronous reset. On release 1.2 the worst
  enable path has 356.9 ps of setup slack at SS (``make gate-enables-chan``,
  R26).
- Scan. ``scan_en`` drives SE of all 49 gates, every chain shifts through the
  gated registers, and no SRAM clock pin is behind a local gate (LG1).
- Power. Each gate holds 48 to 107 flip-flops, and its enable is low in 95.5
  to 99.6% of the workload's cycles (specification 8.2). With adaptation on,
  the target file's enable follows the update rate, about 60% of cycles with
  four partitions returning, and the gate still closes in the rest.
