.. ============================================================================
.. release_notes.rst
.. Releases of Amakihi-BERT and their records
.. ============================================================================

==========================
Amakihi-BERT Release Notes
==========================

Amakihi-BERT is released as the routed top ``amakihi_top`` with four copies
of the hardened partition ``mlse_chan``. Each release is a tag of this
repository, and ``make signoff`` in a clean checkout of the tag rebuilds it
(*Amakihi-BERT Build Guide*, section 7). Release 1.2 (tag ``v1.2``) is the
delivered release: both levels laid out anew from the sources, signed off
at both levels with every own check passed (section 4), and rebuilt byte
for byte from its tag (R25). The earlier releases are listed in the table
below.

=======  ==========  ===================================================================
Release  Tag         Content
=======  ==========  ===================================================================
1.0      ``v1.0``    the top of R15 on the partition of 4ba6a91
1.0.1    ``v1.0.1``  the layout of release 1.0 with Liberty views calibrated to the flat
                     timing
1.1      ``v1.1``    release 1.0 with one functional ECO on its routed top
1.2      ``v1.2``    a new layout of both levels from the sources, with release 1.1's fix,
                     the partition's local clock gates and the timebase's swap request fix
=======  ==========  ===================================================================

Where sections 1 to 3 cite the README or ``runs/signoff.csv`` for a figure,
they mean the file as it stands at that release's tag. On this checkout
both hold release 1.2's figures.

1 Release 1.0
=============

1.1 Content
-----------

Release 1.0 is the top of R15 (flow 8596bc9) on the partition of 4ba6a91,
with the figures of the README's targets table at its tag. It was tagged
``v1.0`` at 1230483.

The requirements estimate 24,000 cells per partition and 14,000 for the
top's own logic. At E = 8, the least engine count for the lane, the eight
engines alone take about 36,600 cells (R01), so the planned size is the
measured one: 47,828 cells per partition and 22,928 in the top's own logic
at first synthesis, and 224,935 placed cells in the whole block (R09). The
locked ceilings (48,000 and 28,000 planned, 72,000 and 42,000 at most) hold
them. After the RTL changes of section 5 the partition synthesizes to 48,356
cells (44,750 without buffers and ties, sign-off of commit 4ba6a91).

1.2 Sign-off
------------

The partition gave SIGNOFF PASS at 4ba6a91 and again from clean checkouts
at 8596bc9 and b933ff6. The top of R15 gave SIGNOFF PASS, recorded at
0aa3d0e: routing, DRC, LVS, IR, setup and hold at every corner in both
modes, slew, the clock checks and every function check pass. Hold at FF is
met by 0.024 ps. The runs behind the release are listed in the table below,
where a sign-off is ``signoff run`` with the configuration named in
``signoff/``.

===================================  ============================================================  ========================================
Run                                  Result                                                        Record
===================================  ============================================================  ========================================
``mlse_chan.toml --release``         SIGNOFF PASS, 29 passed, on the databases of 4ba6a91, judged  ``runs/excerpts/mlse_chan_release.txt``
                                     at 881370f. The partition's sign-off reads no timing view.
``amakihi_top.toml`` on R15          SIGNOFF PASS, 29 passed, with the Liberty views as written    R15, recorded at 0aa3d0e
``make own-checks`` on R15           scan, clocks of both levels, flat timing, gate enables, idle  ``runs/r15_top_closure.rst``
                                     power, SLVT and utilization pass
===================================  ============================================================  ========================================

The release was tagged with one item open. The Liberty models missed the
flat timing at their ports, the partition's by up to 24.3 ps and the top's by
up to 60.0 ps at SS, optimistic for setup and hold. Release 1.0.1 closes it.

2 Release 1.0.1
===============

2.1 Content
-----------

Commits f912c3c and b933ff6 calibrate the Liberty views to the flat timing
(``runs/r15_timing_views.rst``, *Amakihi-BERT Integration Notes*, section
6). Layouts, netlists and parasitics are those of release 1.0, and the
hand-off's Liberty files are the calibrated views. That state is tagged
``v1.0.1`` at d31cf4e.

2.2 Sign-off
------------

Both levels give SIGNOFF PASS with ``--release``, and no sign-off item or
project check is open (``signoff/pending`` is empty). The runs at b933ff6
are listed in the table below. Both sign-offs read the databases of R15
(flow 8596bc9) with the calibrated partition views.

===================================  ============================================================  ==========================================
Run                                  Result                                                        Record
===================================  ============================================================  ==========================================
``amakihi_top.toml --release``       SIGNOFF PASS, 30 passed, judged at b933ff6                    ``runs/excerpts/amakihi_top_release.txt``
``amakihi_top.toml --record``        SIGNOFF PASS, 29 passed. Every figure in                      ``runs/excerpts/amakihi_top_signoff.txt``
                                     ``runs/signoff.csv`` is unchanged from the run with the
                                     written views.
``make check-liberty``               passes on the calibrated views of both levels at SS and FF,   ``runs/r15_timing_views.rst``
                                     at the ideal and the weak point, and every bad twin of the
                                     own checks rejected its damaged copy
===================================  ============================================================  ==========================================

Closed at the top are routing, DRC, LVS, IR, setup and hold in both modes at
every corner, flat timing, slew, clock insertion and skew, clock-pin slew,
port-register skew, gate enables, idle power, SLVT share, utilization,
channels, scan shift, the bench on the netlists, gate-level simulation,
equivalence, crossings, mutants and the Liberty views. Two items are met but
weak: the FF hold margin of 0.024 ps, which leaves no room for any change of
the routed top, and the top's flow stages, which read the partition's models
as written (section 6).

2.3 Clean-checkout build
------------------------

``make signoff`` was run in a clean clone with an empty ``build/``. It was
started at 1230483 and moved to f912c3c while the partition's sign-off ran,
and to b933ff6 while the top's first route ran. Those commits leave every
flow stage's inputs unchanged, and every later stage ran at them. The
``make signoff-top`` already running had read the partition-view recipe of
f912c3c, so those views were built once by ``make
build/chan/views/mlse_chan_SS.lib`` in the clone after the second move, and
the running make found them current.

The run ended with exit status 0 after 5.0 hours beside other runs, and was
recorded at d31cf4e. Its results are listed in the table below.

=========================  ==================================================================================
Item                       Result
=========================  ==================================================================================
Sign-off                   partition SIGNOFF PASS (28 passed), top SIGNOFF PASS (29 passed) with the figures
                           of ``runs/signoff.csv``
Netlists and views         the netlists of both levels and every Liberty view, written and calibrated,
                           identical to those of the R15 build
Hand-off                   manifest equal but for the GDS and SPEF files, whose headers carry the date
Own checks                 every one passed: scan, clocks of both levels, flat timing, gate enables, idle
                           power 4.31%, SLVT 0.05%, utilization 54.41%, channels, Liberty views of both
                           levels
Bad twins                  every one rejected its damaged input
=========================  ==================================================================================

A clean-checkout ``make signoff`` at d31cf4e took about eight hours.

3 Release 1.1
=============

3.1 Content
-----------

Release 1.1 is release 1.0 with one functional ECO on its routed top. It
fixes the fault that release 1.0 listed among its weaknesses: a START
written right after a cfg reset could complete against the withdrawn
start-time request's late acknowledge, so ``INTERVAL_TIME`` and its bank
label took a time count from before the START. No start-time request is now
raised for 20 ``cfg_clk`` cycles after the internal cfg reset
(specification, section 8.5, review row DR16). The partition is that of
release 1.0.

The ECO is made by ``make`` on the release 1.0 top that it rebuilds (the
flow of commit d31cf4e), so ``make signoff`` at the tag rebuilds release 1.0
from ``rtl/`` and then applies ``eco/release_1.1.patch``. The run record is
``runs/r17_release_1.1_eco.rst``, and the changed area is pictured in
``runs/eco_release_1.1.png``.

Tag ``v1.1`` marks e9d8d2c, the commit that carries these records. Its flow
stages are those of 7951052. Since then the graph of ``make signoff``, the
slot rules of ``scripts/cores.sh`` and the search of
``scripts/liberty_check.tcl`` changed (R18), and every table and view
compared since is byte for byte the clean run's.

3.2 Sign-off
------------

``signoff run signoff/amakihi_top_eco.toml`` gives SIGNOFF PASS with 30
passed on the ECO that the clean-checkout ``make signoff`` at 7951052 built
(99 nets rerouted, 39 cells added, none moved, setup +18.5 ps, hold +3.4 ps
at FF). The partition and the release 1.0 top gave SIGNOFF PASS in the same
run. The partition's sign-off is that of release 1.0, unchanged. The ECO's
calibrated views, Liberty check, hand-off SDC check, own checks and hand-off
passed in the same clone and build after that run's slot ended. The items
are listed in the table below.

=================================  ============================================================================  ======================================
Item                               Result                                                                        Record
=================================  ============================================================================  ======================================
Fault case, release 1.0 RTL        ``cfg_reset_start`` fails on the release 1.0 RTL with the patched bench       R17 section 1
                                   (Verilator): 8 of 88 trials take a count one below the START's own
                                   ("INTERVAL_TIME 00a5fffffec9 ... sample due after 00a5fffffeca")
Bench on the patched RTL           the same case and the other 11 bench runs pass                                R17 section 1
Cones carried into the top         7 registers (5 new scan flops), 33 gates, 4 old gates removed, no start cell  R17 sections 3 and 4
                                   moved
ECO route (flow of 7951052)        held routes in rounds, each followed by the router's rule check against the   R17 section 5
                                   released top's 390 markers: 71, 85, 91 and 93 nets in four rounds (19, 6, 2
                                   and 0 new markers between two objects), the hold buffer's 2 nets in one
                                   round. The whole-top check found 0 new markers between two objects (3 within
                                   one net, left to sign-off's deck). The four rounds took 2,032 s at eight
                                   threads.
ECO sign-off at 7951052            SIGNOFF PASS, 30 passed: goals (0 cells moved, 39 added, 99 nets rerouted,    ``runs/excerpts/amakihi_top_eco.txt``,
                                   against 0, 80 and 150), frozen, routing, DRC, LVS, slack, gate-level          R17 section 6
                                   simulation with ``cfg_reset_start`` on the ECO netlist, equivalence with the
                                   resynthesized patched RTL, IR, mutants and record
Timing before and after            in the same run, setup at SS +21.2 to +18.5 ps (func), hold at FF +0.024 to   ``runs/eco_timing_release_1.1.rst``,
                                   +3.4 ps (both modes), with every mode and corner in the table                 R17 section 6
Release 1.0 in the same run        partition SIGNOFF PASS (28 passed), top SIGNOFF PASS (29 passed), every       this section
                                   figure of ``runs/signoff.csv``. ``make check-release-sums`` in the clone
                                   found all 7 databases, netlists and DEF of both levels equal to
                                   ``runs/release_1.0.sha256`` (written at d31cf4e), and its bad twin refused a
                                   changed sum.
ECO own checks, by hand            the recipes of the targets of ``make eco-checks`` (``make -n`` with           this section
                                   ``BUILD=build/eco``), run in the clean clone on its ECO database with
                                   reports in a scratch folder, beside the running ``make signoff``. PASS: SLVT
                                   0.05% of 230,928 cells, utilization 54.41%, channels 10.776 to 10.824 um,
                                   scan shift through 40 chains and 33,309 flops (release 1.0: 33,304, the
                                   cfg_clk chain 549 flops), clocks at SS, TT and FF in both modes (insertion
                                   510.1 ps, block skew 87.1 ps, partition skew 28.9 ps, gate arrivals 1.0 ps,
                                   32,658 of 32,658 sinks behind one gate), gate enables in both modes (setup
                                   +261.6 ps, hold +279.7 ps), idle power 4.31% (5.011 of 116.167 mW)
ECO flat timing, by hand           ``check-flat`` recipe as above. Func: PASS at SS (setup +18.5 ps, hold +23.4  this section
                                   ps in the top's own logic, across the partition pins at least +181.5 ps
                                   setup) and at FF (hold +3.4 ps on ``u_reorder.return_valid[2]_reg`` into
                                   reorder SRAM 4, the path that held release 1.0 at 0.024 ps, across the
                                   partition pins at least +19.9 ps). Shift: PASS at SS and FF.
ECO calibrated views               written in the ``make signoff`` at 7951052, 7 h 16 min into the run (18 flat  this section
                                   and model sessions from 6 h 10 min). Largest moves at SS: setup +36.0 ps,
                                   hold +36.6 ps, early clock to output -40.1 ps.
Rest of that run                   see the paragraph below the table. ECO sign-off again SIGNOFF PASS, 30        ``runs/excerpts/amakihi_top_eco.txt``
                                   passed, mutants 96.7% with mutant 101 proven equivalent this time (survivors
                                   10, 90, 102 and 105). Scan shift 40 chains and 33,309 flops, SLVT 0.05%,
                                   utilization 54.41%, channels 10.776 to 10.824 um, clocks of both levels at
                                   SS, TT and FF in both modes (insertion 510.1 ps, block skew 87.1 ps,
                                   partition 28.9 ps, gate arrivals 1.0 ps, 32,658 of 32,658 sinks behind one
                                   gate, partition tree 253.8 ps), gate enables in both modes, idle power 4.31%
                                   (5.011 of 116.167 mW), flat timing func and shift at SS and FF: all PASS
``check-liberty-top`` on the ECO   In the make of the rest of that run, PASS at SS and FF. At the ideal point    ``runs/excerpts/amakihi_top_eco.txt``
                                   every difference is 0.0 ps. At the weak point setup -1.2 to +2.5 ps, hold
                                   -2.2 to +1.1 ps, clock to output -1.5 to -0.6 ps (tolerance 5 ps).
``check-handoff-sdc`` on the ECO   In the same make, PASS: every port's setup and hold slack with the resolved   ``runs/excerpts/amakihi_top_eco.txt``
                                   files equal to the project's SDC at SS, TT and FF (largest difference 0.0000
                                   ps, the top in shift mode 545 ports, 506 setup and 506 hold timed), in
                                   sessions without the sign-off command's files, on both levels and in both
                                   modes
``make handoff`` on the ECO        In the same make, 36 files in two level folders with ``MANIFEST.txt``. The    this section
                                   top's netlist and Liberty views are the ECO's (``build/eco/top/6_final.v``,
                                   ``views/``), byte for byte.
Earlier ECO trials                 flows of 7e3ce87 and before. First: FAIL on routing, LVS and frozen. Second:  R17 sections 5 and 6
                                   FAIL on routing and hold at FF (-0.206 ps). Third (a last detailed route of
                                   the whole top): FAIL on one goal only, 248 nets rerouted against 150.
Hand-off SDC, release 1.0          PASS: with the port delay references resolved, every port's setup and hold    *Amakihi-BERT Integration Notes*,
                                   slack equal to the project's SDC at SS, TT and FF in both modes, on both      section 5
                                   levels (``make check-handoff-sdc``). The bad twin rejected three damaged
                                   files.
Route at four and eight threads    byte-identical databases and DEF on both levels                               ``runs/r16_route_threads.rst``
=================================  ============================================================================  ======================================

The rest of the run at 7951052 ran in the same clone and ``build/`` after
its slot ended. ``make signoff`` was started again at 2026-12-27T03:52Z. It
kept every finished stage and re-ran the partition's sign-off (SIGNOFF PASS,
28 passed), and was stopped at 04:43Z to free the machine. The targets still
open then ran by their own recipes in one make of 15 slots: ``signoff-eco``,
the checks of ``make eco-checks`` side by side on ``BUILD=build/eco``, and
then ``make handoff`` (1 h 34 min, 04:44Z to 06:18Z).

3.3 Clean-checkout builds
-------------------------

In the build of release 1.1, ``make signoff`` also makes the ECO. The flow's
reserve of job slots lasts until the ECO's last flow stage has ended, the
released top's sign-off runs at six cores beside the ECO's eight-thread
stages, and the ECO's sign-off at eight after them. The clean-checkout runs
that built release 1.1 are compared in the table below, and their causes
and changes are in R18 (``runs/r18_signoff_schedule.rst``).

=========  ======================  ====================  ==========================================================
Commit     Started                 Wall-clock            Notes
=========  ======================  ====================  ==========================================================
7951052    2026-12-26T20:00:39Z    more than 7 h 16 min  cut off by the end of its slot after the ECO's calibrated
                                                         views, finished in the same clone (section 3.2)
e9d8d2c    2026-12-27T09:47:21Z    5 h 34 min 21 s       the tag, before the last schedule changes
dabedcc    2026-12-27T16:01:55Z    3 h 44 min 44 s       within the five hours aimed at
=========  ======================  ====================  ==========================================================

The run at dabedcc (clean clone, empty ``build/``, otherwise idle machine of
15 cores) ended with exit status 0. ``/usr/bin/time`` gave 776% of a core
on average and 22.5 GB peak, and every stage ran from that checkout. The
partition, the release 1.0 top and the ECO gave SIGNOFF PASS, every own check
passed and every bad twin rejected its input
(``runs/excerpts/signoff_clean_dabedcc.txt``). The events of the run are
given in the table below, counted from its start.

=============================================  ==========
Event                                          Time
=============================================  ==========
partition flow                                 0 h 40 min
partition sign-off (SIGNOFF PASS)              0 h 57 min
release 1.0 top final stage                    2 h 10 min
ECO final stage                                2 h 40 min
release 1.0 top sign-off (SIGNOFF PASS)        2 h 49 min
ECO calibrated views                           3 h 23 min
ECO sign-off (SIGNOFF PASS)                    3 h 30 min
hand-off                                       3 h 40 min
last own check                                 3 h 45 min
=============================================  ==========

The stage times in seconds, from the ``.time`` files, are given in the
table below. No flow stage waited for a slot.

=========  ===========================================================================================
Level      Stages
=========  ===========================================================================================
partition  synthesis 43, place 354, cts 90, groute 402, route 1,320 (eight threads), final 170
top        synthesis 21, pdn 99, place 416, cts 413, groute 714, route 1,586, eco 112, eco_groute 119,
           eco_route 1,611, eco_drive 32, final 92
ECO        start_drc 126, patch 18, patch_route 1,397, hold 30, hold_route 110, finish 138, final 100
=========  ===========================================================================================

Its results are those of release 1.0. ``make check-release-sums`` passed on
every database, netlist and DEF, and all 31 figures of ``runs/signoff.csv``
were equal (three at the file's rounding). The 36 hand-off files equal those
of the run at 7951052 apart from the GDS date records, the SPEF ``*DATE``
line and the SDC header line that names the SPEF's hash. The 22 flat tables
and the calibrated views equal those of the run at e9d8d2c byte for byte.

3.4 Open items
--------------

The cause of the 2.7 ps of setup lost at SS, on a release 1.0 path with no
ECO cell, is open (R17 section 6). The ECO's first mutant run passed with one
survivor more than release 1.0's, number 101 in the unchanged
``rtl/engine_pack.sv``, which release 1.0's run proves equivalent. The
ECO's second sign-off run proved it equivalent too (R17 section 7). The
release 1.0 fault left the known weaknesses with this sign-off, because
``cfg_reset_start`` passes on the patched RTL and in the gate-level
simulation of the ECO netlist.

4 Release 1.2
=============

4.1 Content
-----------

Release 1.2 carries release 1.1's fix in ``rtl/`` and ``tb/``, the local
clock gates of the partition (section 5), and the swap request fix of the
timebase: a strobe while a swap is pending or outstanding makes no request
of its own, and one counted at the edge that sees the swap taken makes one
(specification, section 8.4). The testbench's ``late_strobes`` test fails on
the timebase before the fix with a third swap that clears the finished
interval. Both levels are laid out anew with the release 1.2 flow: the
partition's resized outline and clock tree (R20), the top's flow on the
calibrated partition views with the derived boundary hold margin (R21), the
recovery stage at both levels (R22), which now also mends hold by the
launching flip-flop's RVT twin, and a route of the top's nets that the
second route left over the slew limit, each alone with every other wire
held. The run record is ``runs/r23_release_1.2.rst``. The top's last ECO
stage was then changed (R24, ``runs/r24_top_clock_and_slew.rst``): the two
long data nets take a repeater half way along their wire, the reorder SRAM
branch a repeater for its far loads, and the second partition's clock
branch an RVT BUFx2 and an RVT branch buffer, which brought the block skew
and the flat hold at FF within their limits.

4.2 Sign-off
------------

The items are listed in the table below. The build ran in one build folder
from commit 884c5a5 on. Stages whose inputs did not change were kept by
their content stamps when the run continued at 66b1a89, 0f526c5, 947c136
(R23, section 1) and 127bf08 (R24, from the top's slew stage on). ``make
signoff`` in a clean clone of tag ``v1.2`` (R25, ``runs/r25_release_1.2_clean.rst``)
then rebuilt both levels' routed databases byte for byte in 4 h 10 min,
gave SIGNOFF PASS at both levels with the same figures (its mutant sample
caught 29 of 30 and 17 of 20), and every own check passed.

=================================  ============================================================================  ======================================
Item                               Result                                                                        Record
=================================  ============================================================================  ======================================
Partition sign-off at 5517f83      SIGNOFF PASS, 28 passed. Power 25.91 mW (release 1.1: 29.39), setup +10.2     R23 section 2
                                   ps at SS, hold +4.8 ps at FF, die 14,616 um^2
Partition own checks               clocks in both modes at every corner (insertion 331.2 ps, skew 42.3 ps),      R23 section 2
                                   scan shift through 8 chains, gate enables, Liberty views, hand-off SDC:
                                   PASS; every bad twin rejected its input
Top sign-off at 127bf08            SIGNOFF PASS, 29 passed. Power 154.75 mW (release 1.1: 170.84), setup         R24 section 3
                                   +10.1 ps at SS, hold +5.9 ps at FF (release 1.1: +3.4), IR 0.51%
Top own checks                     PASS: clocks in both modes at every corner (insertion 527.5 ps, block skew    R24 section 3
                                   94.3 ps), flat timing in both modes at SS and FF (hold +4.3 ps at FF), scan
                                   shift through 40 chains (33,245 flops), gate enables in both modes, idle
                                   power 2.53%, SLVT 0.04%, utilization 54.82%, channels 10.776 to 10.824 um
Liberty views, hand-off            hand-off SDC check of both levels and modes PASS (every port's slack equal    R23 section 4, R24 section 3
                                   with the resolved files at SS, TT and FF); Liberty views of both levels
                                   PASS at SS and FF (top at the weak point within -2.5 to +2.8 ps, tolerance
                                   5 ps); ``make handoff-views`` wrote 36 files with ``MANIFEST.txt``
=================================  ============================================================================  ======================================

4.3 Open items
--------------

Release 1.2 meets every sign-off check and every own check at both levels
(R23 for the partition, R24 for the top). Of the release 1.2 plan, the
partition's hold at FF (+4.8 ps) is thinner than release 1.1's +6.1 ps, and
the README has not been cut to the requirements' list.

5 RTL Changes since Freeze
==========================

The RTL is frozen at commit 2f315b5, the last commit that changed ``rtl/``
before the changes below. Since then every RTL change needs a reason from a
report, a review or a failing test. The changes are listed in the table
below, with the release that first carries each.

=======  ==================================================================  ============================  ==============================================================
Release  Change                                                              Files                         Reason
=======  ==================================================================  ============================  ==============================================================
1.0      Engine wait bound 16 to 64 cycles, N = 256 + 64 + E (328 at E =     ``rtl/amakihi_pkg.sv``        ``link_losses`` (in the ``contract`` run): link losses close
         8). The input contract counts every payload row that a link loss                                  together after dense runs made blocks wait up to 21 cycles and
         leaves missing as a beat at its latest due cycle (specification,                                  raised 4 overruns within the contract
         sections 2.6, 3.6 and 4.4).
1.0      A STOP written during the start preamble is held and taken at its   ``rtl/clock_control.sv``      ``preamble_stop``: "STATUS never reached IDLE with BANKS_FINAL
         end, a START written during a stop sequence is held until it ends,                                after a STOP 10 cycles after START"
         and START with STOP in IDLE starts and stops.
1.0      Strobes seen in STARTING and STOPPING open intervals with their     ``rtl/clock_control.sv``,     ``edge_strobes``: "start strobe raised -5.6 ns after the START
         own swaps, a strobe at the closing edge delays the close, and the   ``rtl/timebase.sv``,          handshake opened no interval"
         START labels its bank at h+4.                                       ``rtl/amakihi_top.sv``
1.0      The strobe toggle is cleared after a tb reset inside a four-phase   ``rtl/timebase.sv``           ``tb_reset_phase``: "tb reset of 7.0 ns at phase 0.5 ns made
         handshake with the cfg_clk edge detector, and the tb reset minimum                                INTERVAL 4 from 3"
         is 2 pin cycles.
1.0      A core reset drops the start-time sample of the START it abandons.  ``rtl/timebase.sv``           ``start_sample_reset``: "INTERVAL_TIME 00a6000011ca after a
                                                                                                           core reset abandoned its START, was 00a600000d1f"
1.0      The statistics take every event of a beat through a queue of four   ``rtl/stat_queue.sv`` (new),  ``ser1e3_isolated`` and ``ser1e3_bursts`` (in the ``prbs``
         beats, walked one event a cycle into an eight-event queue ahead of  ``rtl/stat_events.sv``,       run) dropped 4 of 868 and 10 of 328 events at a symbol error
         the read-modify-write, instead of at most five events a beat. The   ``rtl/stat_flush.sv``,        rate of 1e-3, where specification section 6.6 allows none
         top's own logic grows from 22,928 to 25,626 cells at synthesis.     ``rtl/statistics.sv``
1.1      No start-time request is raised for 20 cfg_clk cycles after the     ``rtl/timebase.sv``,          ``cfg_reset_start``: "INTERVAL_TIME 00a5fffffec9 for a START
         internal cfg reset (specification, section 8.5). Made in release    ``tb/amakihi_tb.sv``          after a cfg reset 0 cycles into a START, sample due after
         1.1 as ``eco/release_1.1.patch`` on the routed release 1.0 top,                                   00a5fffffeca and by 00a5fffffed3"
         and applied as it stands to ``rtl/`` and ``tb/`` for release 1.2,
         whose bench runs ``cfg_reset_start`` beside ``resets``.
1.2      Local clock gate ``u_local_gate_shadow`` in each engine: the        ``rtl/mlse_engine.sv``,       partition sign-off power at f76a46d (``power/instances.tsv``):
         shadow target set and shadow block fields load on its clock,        ``rtl/engine_branch.sv``,     the 856 flops of ``u_branch.shadow_targets`` and ``shadow_*``
         enabled by the block start (8 gates, 856 flops, enable low at       ``rtl/clock_gate.sv``,        drew 0.491 mW, 0.574 uW each, 96% of it internal clock power,
         99.55% of the partition's clock edges on the workload, expected     ``designs/mlse_chan.json``    while they change once a block
         saving 0.48 mW). Every local gate is the ``clock_gate`` wrapper
         with its test enable on ``scan_en`` (specification 8.2).
1.2      Local clock gate ``u_local_gate_active`` in each engine: the        ``rtl/mlse_engine.sv``,       the same report: the 856 flops of ``u_branch.active_targets``
         active target set and active block fields load on its clock,        ``rtl/engine_branch.sv``      and ``active_*`` drew 0.491 mW, 0.574 uW each
         enabled by symbol 0 of a block (8 gates, 856 flops, enable low at
         99.55%, expected saving 0.48 mW).
1.2      Local clock gate ``u_local_gate_holding`` in each engine's packer:  ``rtl/engine_pack.sv``        the same report: the 400 flops of ``out_upper``, ``out_word``,
         the half-word holding register loads on its clock, enabled by                                     ``out_block``, ``out_data``, ``out_sample`` and ``out_fill``
         ``half_done`` (8 gates, 400 flops, enable low at 95.53%, expected                                 drew 0.224 mW, 0.560 uW each
         saving 0.21 mW).
1.2      One local clock gate ``u_local_gate_store`` for each of the three   ``rtl/chan_feed.sv``          the same report: the 1,152 flops of
         48-bit words of each engine's read store, enabled when a read word                                ``u_feed.g_engine[*].store`` drew 0.640 mW, 0.556 uW each
         returns for that word (24 gates, 1,152 flops, enable low at
         96.42%, expected saving 0.60 mW).
1.2      Local clock gate ``u_local_gate_targets`` on the partition's        ``rtl/chan_targets.sv``,      the same report: the 96 target-file flops drew 0.056 mW, 0.581
         16-entry target file, enabled by a target update (1 gate, 96        ``rtl/mlse_chan.sv``          uW each
         flops, enable low at 99.62%, expected saving 0.055 mW).
1.2      A strobe while a swap is pending or outstanding sets ``SWAP_LATE``  ``rtl/timebase.sv``,          ``late_strobes`` (in the ``counters`` run): "late strobes: 3
         and makes no request of its own, so one swap serves both            ``tb/amakihi_tb.sv``          swaps for three strobes, one of them late, expected 2"
         intervals. A strobe counted at the edge that sees the swap taken
         makes a request of its own (specification, section 8.4).
=======  ==================================================================  ============================  ==============================================================

6 Known Weaknesses
==================

The weaknesses below were found by simulation, by the sign-off runs or by
reading the design, and are not yet fixed or tested.

- The recovery stage takes back a swap that makes a new slew or capacitance
  violator, but not one that makes an existing violator worse. In a trial
  version of R24's slew stage without the data net repeaters it made the
  driver of the first long net RVT while that net was over its limit (R24,
  section 2). It now runs after the repeaters, with no violator left, but
  the rule itself is unchanged.
- The sign-off's rule deck runs on a sample of windows: 36 of the
  partition's 160 and 231 of the top's 1,152 (R26). It found 0 violations
  there, and the rest of each die was not checked against it. The markers
  of the 14 and 19 rules that stock blocks break too are not judged. The
  kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device.
- ``eco_slew.tcl`` gives the second partition's last delay stage and its
  branch buffer masters that a trial on R23's routed wires chose, and does
  not judge the arrival that its own route gives. In R24 the result met the
  block skew by 5.7 ps and the flat hold at FF by 4.3 ps.
- The detailed placer's mirroring (``optimize_mirroring``) in the top's
  placement and tree stages does not repeat from run to run: three runs of
  the placement stage on the same inputs at four threads gave three HPWLs
  within 0.3 um (R25). In release 1.2 the shift stage's output was the same
  regardless, so the routed databases repeated, but a change upstream may
  meet a different placement from the same inputs.
- The recovery stage reads the partitions by their calibrated views, on
  which the top's hold at FF read +5.9 ps in R24, and flat timing +4.3 ps
  on the second partition's return paths. No stage of the flow times the
  top flat.
- The recovery stage's setup margin of 10 ps (specification, section 9.7)
  was derived from the 6.5 ps by which release 1.0's partition inputs
  moved with their input transition. Release 1.2's partition inputs move
  by up to 11.3 ps (R26), so the derivation gives 11.5 ps, above the
  margin. The top's sign-off and flat timing see the real drivers at the
  partition pins and met setup at SS by +10.1 ps (R24), but the margin
  itself no longer covers the partition's inputs on its own.
- Six mutants survived at the top in R24's sample, and four, all among
  those six, in R25's on the same RTL. No input can show them
  (specification, section 10.3): the HIST_STALE term of the histogram
  read issue, the clear of an engine's first-symbol flags and a bit of its
  stage flags' clear value, the valid of partition 2's tag write, a ring
  term of the statistics queue's drain flag (``queue_holds``), and a bit of
  the host interface's READ_RESPONSE code. The mutant check counts them as
  survivors because its proof does not finish on the top level.
- The reorder tag holds a count of completed words per block, so a withheld
  word followed by a later word of the same block would read as present. The
  design relies on each engine returning its words in order. The
  testbench's reorder SRAM model asserts this on every write in every run
  (specification, section 10.2), but no formal proof is made.
- The input contract counts every payload row that a link loss leaves
  missing as a beat at its latest due cycle, which bounds the engine wait at
  64 cycles. Under the two rules of the plan alone the wait has no bound,
  since a part-filled block holds an engine as long as a full one. A lane on
  the 425/512 pattern that comes back at once after a link loss can break the
  third rule in a window. The model self-test shows no engine wait in that
  case, but no proof covers it.
- The statistics drop a beat's events only when four queued beats are still
  being walked (specification, section 6.6). The expected dropped fraction
  is about 6e-7 at a symbol error rate of 1e-3, about 50 events a second at
  line rate. It reaches 1e-6 at 1.1e-3 and rises with about the sixth power
  of the rate. Above 6.2e-3 (isolated errors) or 7.5e-3 (1+aD bursts) the
  single-port flush cannot keep up, and at 1e-2 37.6% and 25.8% of events
  are dropped. Totals stay exact. The queue has had no review of its own.
- The statistics queue continues a walk after a resync burst only for a
  resync that arrives with a checked beat, which the checker never sends, so
  that branch is not covered.
- The testbench sees each region's clock only at the clock pins of its SRAMs.
  That every flip-flop of a region is behind the same gate as its SRAMs is
  checked on the layout, not in simulation.
- After a very short tb reset the tb_clk side can re-sample while the
  cfg_clk side loads, with about one tb_clk cycle of margin.
- The quiet time after a cfg reset (20 cfg_clk cycles) is
  sized for the tb_clk period of 6.4 ns. The handshake is at rest 31.6 ns
  after the withdrawal, and the first new request rises 46 ns after it. A
  tb_clk period above 10 ns would need a longer quiet time.
- No strobe is captured during a timebase reset's clear handshake, which
  ends by the later of 11 tb_clk cycles after the internal reset rises and 5
  after it falls (specification, section 8.5).
- Only a histogram word is taken across 2^32 in simulation, by a preload of
  the bank's SRAM model. The flip-flop counters of STAT are not, and the
  interval's beat count stops at 200,000 beats, below the carry out of its
  first 6-bit block at 2^18.
- The model leaves out resets, the host interface, clock control and the
  timebase, so the runs reset_access, swaps, stopstart, stat_stopped, resets
  and host, and the counter and event checks of counters and contract, take
  their expected values from the specification, which lists the source of
  every run in section 10.1.
- The testbench carries its own models of the two SRAM macros
  (``tb/macro_models.sv``), with the behaviour of ``rtl/macros``, to check
  the return order and to preload a histogram word, so a change to
  ``rtl/macros`` must be made in both.
- A TARGET write that arrives in the last cycle with STAT_CLOCKED set is
  answered OKAY, but STAT takes it only when it next runs, and TARGET reads
  the old value until then (*Amakihi-BERT Ports and Registers*, section 7).
- The bench takes at most 12 runs, so the later cases run after the test of
  an existing run (a run may name several tests), and several of them are
  timed from N.
- The routed top is repaired once (``flow/eco.tcl``) on the extracted wires
  of its first route. It is routed again from a new global route that keeps
  the first route's global route on 570 of its 697 clock nets (R26), and
  the clock nets that the repair made or changed get a new one. The later
  stages change single nets with every other wire held. The routed top
  meets block skew by 5.7 ps and hold at FF by +5.9 ps at sign-off and
  +4.3 ps flat (R24), so any further change of the routed top must be
  judged again.
- The router cannot take a repair of many cells into the routed top
  incrementally, so the repair is routed again from the start. The slew
  stage's nets are routed with every other wire held as special wiring
  (``flow/eco_patch_route.tcl``), but the router checks neither held wires
  against the new cells' pin access nor corner spacing against held wires.
  The route is therefore followed by the router's rule check with every
  wire in place over the routed window, which must find no marker that the
  start database lacks (138 in the window, none new, R24). Markers already
  in the start database are left to sign-off's rule deck, which passes
  release 1.2 on its sample of windows (R26). Whether that sample covers
  the slew route's window was not checked.
- Parasitic extraction drops the router's patches from the database of the
  session it runs in. A database written after it fails the sign-off's
  corner-spacing, minimum-area and enclosure rules and loses wires in the
  GDS. Every stage therefore writes its database before it extracts, or
  reads the parasitics of an earlier stage.
- The flow's sessions time the partitions by their Liberty views, so port
  budgets count from the mean clock arrival of the top's own registers,
  while the flat timing takes in the partitions' flip-flops. Paths from
  ports and partition pins read less hold slack flat. The repair meets them
  with a boundary margin of 23 ps derived from the residual measured on
  R21's global-route database (specification, section 9.6), made before
  the last clock changes of the routed top. The residual was not measured
  on release 1.2, whose flat hold at FF is +4.3 ps, 1.6 ps below the
  sign-off's +5.9 ps (R24).
- The regional gate enable check gives a capture clock latency at the
  gates about 6.5 ps below the clock check's arrival at the same pins
  (29.8 to 30.0 ps against 36.3 to 36.6 ps at SS, R26). The cause was not
  traced.
- ``write_timing_model`` leaves the derates out of its arcs, writes one
  clock-to-output arc for late and early paths and single-value setup and
  hold arcs, so its models miss the flat timing at the ports by up to
  32.6 ps (partition) and 50.1 ps (top) at SS (R26). The views that the
  top's flow, sign-off, the top's views and the hand-off read are
  calibrated to the flat timing (``scripts/calibrate_liberty.py``,
  *Amakihi-BERT Integration Notes*, section 6) and pass the Liberty check
  within 2.8 ps, but the calibration is fitted at three input points and
  one load. A clock port with a real transition and input transitions far
  beyond the slow point are not judged.
- A one-thread command in ``make signoff`` runs on its recipe's own job slot
  and does not pass through the precedence rules of ``scripts/cores.sh``
  (flow reserve, sign-off first). In R25 the top's sign-off waited about
  28 minutes for eight slots behind eleven one-thread Liberty table
  sessions of the top. No flow stage waited in that run. A flow stage could
  wait behind one-thread commands, which would lengthen the run but not
  change a result.
- Idle power leaves out the SRAMs and any glitch power, and OpenSTA passes
  no activity out of an SRAM, so full load reads low and the ratio errs
  high.
