.. ============================================================================
.. r18_signoff_schedule.rst
.. The graph of make signoff: where the time went, and what changed
.. ============================================================================

======================================
R18 Schedule of ``make signoff``
======================================

Purpose
=======

``make signoff`` from a clean checkout rebuilds release 1.0, applies the
release 1.1 ECO and signs off, checks and hands off both. The aim is at
most five hours on this machine (15 cores). This record reads the last
clean-checkout run for where its time went, lists the changes made to the
graph and to ``scripts/cores.sh``, which gives each command its job slots,
and gives the runs that checked them, last the clean-checkout run after the
changes: 5 h 34 min at e9d8d2c, and after a last set of changes 3 h 45 min
at dabedcc.

The clean-checkout run at 7951052
==================================

Clean clone, empty ``build/``, otherwise idle machine, started
2026-12-26T20:00:39Z. From each stage's ``.time`` file and the outputs'
times:

=====================================================  ============
Event                                                  From start
=====================================================  ============
partition flow ends (``final``)                        0 h 43 min
top floorplan starts, after the partition's abstracts  0 h 46 min
release 1.0 top flow ends (``final``)                  2 h 57 min
ECO route (``patch_route``) ends                       3 h 41 min
release 1.0 top sign-off ends (SIGNOFF PASS)           4 h 23 min
ECO final stage ends                                   5 h 26 min
ECO sign-off ends (SIGNOFF PASS)                       6 h 23 min
ECO calibrated views written                           7 h 16 min
=====================================================  ============

The flow stages themselves took 2 h 45 min for the partition and the top
and 48 min for the ECO; the rest was waiting and the work after them:

* The ECO's stages waited 94 minutes for job slots: ``hold`` 42 minutes
  while the release 1.0 top's sign-off held 8 of the 15 slots, ``finish``
  37 minutes behind the release 1.0 top's 18 Liberty sessions, ``final``
  14 minutes. The job server gives a freed slot to whichever waiting
  command reads it first; a flow stage had no precedence.
* The ECO's abstracts (37 s each) waited 43 minutes for slots, and its
  view calibration waited for the abstracts although its flat sessions do
  not read them.
* A Liberty flat session times the whole top. At four threads one took
  1,382 s with about three cores busy, at one thread 2,802 s (the same
  table, byte for byte; both on the ECO's FF ideal point, on a busy
  machine); reading the design takes 63 s of it. The run made 26 of them
  for the two tops: 9 for each calibration and 4 for each Liberty check,
  whose ideal sessions repeat two of the calibration's.
* ``make eco-checks`` ran its ten checks one after another.

Changes
=======

e72d51a, dcd4128, d1e80ab, 5013e57, ef38b52, 22a84c7:

1. Each Liberty flat session writes one stamped table,
   ``build/LEVEL/ports/flat_POINT_CORNER.csv``, made as soon as the level
   is routed; the calibration and the Liberty check read the tables (11 a
   level instead of 13). ``scripts/liberty_check.tcl`` finds the latest
   and earliest paths of a port and transition in one search.
2. The ECO's own checks run side by side in one make; the ECO's hand-off
   follows its hand-off SDC check, which writes the same files.
3. ``make signoff`` no longer builds the release 1.0 top's calibrated
   views and their Liberty check, which no hand-off carries since release
   1.1 (``make top-abstract check-liberty-top`` still does).
4. ``scripts/cores.sh``: a flow stage (``--first``) goes before every other
   command, and no other command takes a slot for a minute after a stage
   ends; until the ECO's last flow stage has ended (``build/flow.pending``)
   every other command leaves eight slots free, less those that flow
   stages hold; a command that is not a flow stage gathers its slots from
   free tokens for ten seconds at most and never blocks the lock while it
   waits; such commands take turns by age (two minutes), for a minute at
   most each; and a sign-off (``--ahead``) goes before them: while one
   waits, no check takes a slot.
5. The release 1.0 top's sign-off runs at six cores, the most that fits
   beside an eight-thread stage and make's own slot; the ECO's at eight.

Checks of the changes
=====================

* Partition tables and views (``make build/chan/views/mlse_chan_SS.lib``
  in a clone at e72d51a on the clean run's build): all nine calibration
  tables and the three calibrated views are byte for byte those of the
  clean run, which made them with one search per check.
* ``scripts/cores.sh`` in synthetic makes of sleeping commands (15 slots):
  flow stages of 4 and 8 slots start when asked, never more than 15 slots
  are in use, a 6-slot command starts beside an 8-slot stage, and a
  6-slot command that cannot get its slots (three recipes holding one
  each) holds the 4-slot commands back for at most its turn; a sign-off
  of 6 slots among 4-slot commands of 12 s starts when the first of them
  ends, and one of 8 after the last flow stage 3 s after that stage
  (the hold).
* Tail runs: a clone at each commit, with the clean run's ``build/`` less
  the ECO's flow and every sign-off, view, check and hand-off output, and
  ``make signoff`` from there.

  - At e72d51a the ECO's first two stages did not start for four minutes:
    4-slot checks took every slot that came free. Stopped; the flow
    reserve (dcd4128) was the fix.
  - At dcd4128 the release 1.0 top's sign-off (7 cores) held the slot lock
    for the ECO's whole route, waiting for its last slot, while a recipe
    kept one: no other check ran for 33 minutes. Stopped; the gathering
    limit (d1e80ab) was the fix.
  - At d1e80ab the ECO's flow ran with no wait (start_drc at once,
    patch_route 1,992 s, final 43.7 min after the start) and the ECO's
    routed database, netlist and DEF were byte for byte the clean run's
    (its SPEF differs in the date line only). The two sign-offs, of 6 and
    7 cores, had still not started after 52 minutes, behind 4-slot checks
    that kept taking slots. Stopped; turns by age (5013e57) were the fix.
  - At 5013e57: started 2026-12-27T07:05:07Z. The ECO's flow ran with no
    wait, final stage 48 min after the start. The partition's sign-off
    passed (SIGNOFF PASS, 28 passed), and so did the partition's Liberty
    check on the shared tables, and the scan shift of both tops. The ECO's
    flat tables began 25 min after its final stage; the nine made by 2 h 11
    min are byte for byte the clean run's (calibration tables and the
    Liberty check's weak table). The release 1.0 top's sign-off started 1 h
    26 min in, 37 min after the flow's end, and passed at 2 h 22 min
    (SIGNOFF PASS, 29 passed, 56 min at six cores; all 16 of its figures in
    ``runs/signoff.csv`` equal). The ECO's had not started at 2 h 11 min:
    sign-offs starved among 4-slot checks, which the
    sign-off rule (``--ahead``, 22a84c7) addresses. The run was stopped at
    the end of the session, before its sign-offs, the ECO's Liberty check
    and the hand-off had finished; its wall-clock is not a figure of the
    changed graph.

The clean-checkout run at e9d8d2c
==================================

Clean clone of e9d8d2c, empty ``build/``, otherwise idle machine (15
cores), ``/usr/bin/time -v make signoff``, started 2026-12-27T09:47:21Z,
ended 15:21:42Z: 5 h 34 min 21 s, exit status 0, 789% of a core on average,
22.3 GB peak. Every stage ran from that checkout. Times from the outputs'
dates:

=====================================================  ============
Event                                                  From start
=====================================================  ============
partition flow ends (``final``)                        0 h 51 min
partition sign-off ends (SIGNOFF PASS, 28 passed)      1 h 11 min
partition calibrated views written                     1 h 24 min
release 1.0 top routed (``route``)                     2 h 09 min
release 1.0 top final stage and GDS                    3 h 03 min
ECO route (``patch_route``) ends                       3 h 37 min
ECO final stage and GDS                                3 h 49 min
release 1.0 top sign-off ends (SIGNOFF PASS, 29)       3 h 59 min
ECO sign-off ends (SIGNOFF PASS, 30)                   4 h 33 min
ECO calibrated views written                           5 h 16 min
hand-off and the last own check end                    5 h 34 min
=====================================================  ============

Stage times in seconds (``.time`` files): partition synthesis 64, place
524, cts 134, groute 554, route 1,557 (eight threads), final 201; top
synthesis 31, pdn 143, place 564, cts 470, groute 953, route 2,344, eco
179, eco_groute 203, eco_route 2,607, eco_drive 54, final 156; ECO
start_drc 233, patch 24, patch_route 2,064, hold 53, hold_route 164,
finish 248, final 156. Each stage's end plus the next stage's time gives
the next stage's end to within seconds, so no flow stage waited for a
slot; the partition's stages ran up to 22% slower than at 7951052 beside
the tests and checks that shared the machine then.

Results: ``make check-release-sums`` in the clone, OK on every database,
netlist and DEF of release 1.0; the sign-off figures in
``build/signoff/*/report.json`` against ``runs/signoff.csv``, all 31 equal
(core area, die area and wire length at the file's six digits); the 36
hand-off files against those of the run at 7951052: equal byte for byte
except the two GDS files, equal with the dates of their BGNLIB and BGNSTR
records zeroed, the two SPEF files, equal without their ``*DATE`` line,
and the twelve SDC files, equal without the header line that names the
SPEF's hash.

Where the tail went, from the outputs' dates and a list of the running
timing sessions taken every 20 s from 4 h 36 min on:

* The ECO's final stage ended at 3 h 49 min and the run 1 h 45 min later.
  The ECO's sign-off took eight slots for 44 min. Two of the ECO's 11
  flat tables started at once beside it and took 28 and 45 min; the other
  nine started when it ended and took about 10 min each, three at a time.
* The own timing checks of both tops (clock checks, flat timing, gate
  enables, idle power) ran from 4 h 55 min to 5 h 29 min; those of the
  release 1.0 top had waited since 3 h 03 min, behind the flow's reserve,
  the sign-offs and the tables.
* The machine was half used: 789% of a core on average. A four-thread
  timing session reads and links the top on one core for about a minute
  before it times in parallel, and with four-slot commands only, three of
  the 15 slots stayed free for most of the tail (load 5 to 7 at
  5 h 22 min with commands waiting).

Changes after the e9d8d2c run
=============================

A further reading of the e9d8d2c run's outputs by their dates: the last
command to end was the ECO's hand-off SDC check, whose 12 resolutions and
24 port-slack sessions (``check-handoff-sdc``, four levels and modes one
after another in one recipe) ran from 4 h 21 min to 5 h 30 min, each
session waiting for its slot among the checks; at the end, with the
machine free, a pair of its sessions took about a minute. The hand-off
then resolved the same twelve files again, one after another (4.5 min).

dabedcc:

1. The checks' timing and power sessions (``CLOCK_STA``, ``CHECK_STA``,
   ``CHECK_OPENROAD``) run at ``CHECK_THREADS`` = 2 instead of four,
   since their reports are the same at one, two and four threads (Open,
   below) and at two a session keeps its two slots busy. The floorplan
   check, the layout pictures and the compile of the idle power
   simulation keep ``THREADS`` = 4.
2. The Liberty flat tables run at one thread (``LIBERTY_FLAT_THREADS``),
   the same table byte for byte as at four. A flat session of the whole
   release 1.0 top (``scripts/flat_timing.tcl``, func, SS, one thread)
   peaked at 3.17 GB (283 s beside the tests below), so six of them beside
   a sign-off stay well inside the machine's 47 GB.
3. ``check-handoff-sdc`` and ``resolve-sdc-all`` are one target for each
   level and mode (``mk/handoff_sdc.mk``, ``handoff_sdc_rules``), which a
   parallel make runs side by side. Each check target writes its verdict
   to ``REPORT_DIR/verdict.txt``, and ``check-handoff-sdc`` fails if any
   verdict is missing or not PASS.

Checks of these changes, on the e9d8d2c run's build:

* ``make -j 8 check-handoff-sdc`` on the ECO's folder, with a separate
  output folder, beside the test below and local CI (load 14): 8 min, PASS
  on all four levels and modes. The twelve resolved files and the 24
  port-slack tables equal the run's apart from the line naming the
  folder they were read from.
* The same with ``HANDOFF_SDC_TOLERANCE_PS=-1``, which no port can meet:
  four FAIL verdicts, ``RESULT FAIL  check-handoff-sdc``, exit status 2.
* ``bash .ci/run`` in a clean clone of dabedcc: 8 passed, 0 failed.

The clean-checkout run at dabedcc
=================================

Clean clone of dabedcc, empty ``build/``, otherwise idle machine (15
cores), ``/usr/bin/time -v make signoff``, started 2026-12-27T16:01:55Z,
ended 19:46:39Z: 3 h 44 min 44 s, exit status 0, 776% of a core on
average (99,290 s user, 5,466 s system, against 146,456 s and 11,850 s at
e9d8d2c), 22.5 GB peak (the ECO's ``finish`` stage). Every stage ran from
that checkout.

=====================================================  ============
Event                                                  From start
=====================================================  ============
partition flow ends (``final``)                        0 h 40 min
partition sign-off ends (SIGNOFF PASS, 28)             0 h 57 min
release 1.0 top final stage and GDS                    2 h 10 min
ECO final stage and GDS                                2 h 40 min
release 1.0 top sign-off ends (SIGNOFF PASS, 29)       2 h 49 min
ECO flat tables written (all 11)                       3 h 11 min
ECO calibrated views written                           3 h 23 min
ECO sign-off ends (SIGNOFF PASS, 30)                   3 h 30 min
ECO hand-off SDC check ends (four verdicts PASS)       3 h 36 min
hand-off written (36 files)                            3 h 40 min
last own check ends (the ECO's flat timing)            3 h 45 min
=====================================================  ============

Stage times in seconds (``.time`` files): partition synthesis 43, place
354, cts 90, groute 402, route 1,320 (eight threads), final 170; top
synthesis 21, pdn 99, place 416, cts 413, groute 714, route 1,586, eco
112, eco_groute 119, eco_route 1,611, eco_drive 32, final 92; ECO
start_drc 126, patch 18, patch_route 1,397, hold 30, hold_route 110,
finish 138, final 100. Each stage started within 2 s of the end of the
one before it (the top's floorplan after the partition's three
abstracts, the ECO's ``start_drc`` after the top's ``eco_drive``), so no
flow stage waited for a slot. The flow stages took 10% to 39% less time
than at e9d8d2c, on the same thread counts and the same inputs; the run
used a third less processor time in all. The cause was not measured: the
checks beside the flow held half as many slots a session, and the machine
may have run faster this time.

Results:

* ``make check-release-sums`` in the clone: OK on every database, netlist
  and DEF of release 1.0.
* The sign-off figures in ``build/signoff/*/report.json`` against
  ``runs/signoff.csv``: all 31 equal (three at the file's rounding).
* The 36 hand-off files against those of the run at 7951052: equal byte
  for byte except the two GDS files, equal with the dates of their BGNLIB
  and BGNSTR records zeroed, the two SPEF files, equal without their
  ``*DATE`` line, and the twelve SDC files, equal without the header line
  that names the SPEF's hash.
* Against the run at e9d8d2c: the 22 flat tables (partition and ECO, with
  their slew tables) and the six calibrated views byte for byte; the 175
  reports, tables and constraint files of ``build/checks`` and
  ``build/eco/checks`` equal except six OpenROAD reports whose line
  ``Using 2 thread(s)`` read ``Using 4`` before, and the clock check's bad
  twin on the partition (``checks/bad/clocks/chan_slew/clock.rpt``),
  whose INFO line names three other pins as the first of the same 7,577
  pins over the slew limit. The set of PASS, FAIL and RESULT lines of the
  two runs' logs is the same, apart from the sign-off's item times.

Read from the run (the list of running sessions, taken every 20 s):

* The ECO's 11 flat tables started together as its final stage ended,
  at one thread each (2.5 GB each), and the ECO's sign-off, started at
  2 h 49 min when the release 1.0 top's sign-off gave back its slots,
  got its eight slots at about 3 h 02 min, as the first tables ended.
  A one-thread command runs on its recipe's own job slot and does not
  pass through ``scripts/cores.sh``'s rules, so neither the sign-off's
  precedence nor the flow's reserve holds against it. No flow stage
  waited here; it is listed among the known weaknesses (*Amakihi-BERT
  Release Notes*, section 6).

Measurements after the e9d8d2c run
==================================

* Thread counts of the checks' timing sessions, measured on that run's
  build (func mode, SS, the release 1.0 top, six sessions side by side on
  the otherwise idle machine): ``scripts/flat_timing.tcl`` took 239 s at
  one thread, 197 s at two and 172 s at four (99%, 189% and 227% of a
  core), ``scripts/clock_check.tcl`` 108, 99 and 96 s (99%, 147%, 160%);
  each report is byte for byte the run's four-thread report. The changes
  of dabedcc above use these figures.
* The changes ef38b52 and 22a84c7 were checked in synthetic makes and in
  the e9d8d2c run, in which no flow stage waited and both top sign-offs
  started within minutes of their inputs.

Open
====

* The five hours are met: 3 h 45 min at dabedcc, against 5 h 34 min at
  e9d8d2c. Of the next steps read from the e9d8d2c run, the release 1.0
  top's own checks beside the ECO's flow were not taken up.
* One-thread commands do not keep to the precedence rules of
  ``scripts/cores.sh`` (the run at dabedcc, above); not changed.
