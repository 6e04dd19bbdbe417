.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

====================
Implementation Runs
====================

1 Table of Runs
===============

Each run that decided something is listed in the table below, newest last.
Timing is at SS (0.63 V, 100 C) in func mode with 5% derates on cells and
nets and 10% on the SRAMs' typical-only views. Up to R06 the clocks are ideal
and the parasitics estimated from placement. R07 to R09 have clock trees,
and their figures come from extracted parasitics (R08, at every corner and
mode) or global-route parasitics (R09). Overflow is the global placer's
routability estimate for R02 and R03 and a global route from R06 on.

======  =========  ==========  ======  ======  =======  ============  ====  =============  =======
Run     Level      Stage       WNS ps  TNS ps  Hold ps  Overflow      DRC   Area um^2      Commit
======  =========  ==========  ======  ======  =======  ============  ====  =============  =======
R01     both       synthesis   n/a     n/a     n/a      n/a           n/a   6,319 / 3,060  bb10556
R02     mlse_chan  placement   +135.6  0       -10.1    0.13% tiles   n/a   7,977          6216ac9
R03     top        placement   +19.8   0       -9.6     not reported  n/a   70,878         6216ac9
R04     both       early       n/a     n/a     n/a      n/a           n/a   n/a            6216ac9
R06     top        groute      -451.1  -16454  n/a      0             n/a   70,878         6216ac9
R07     mlse_chan  routed      met     0       +6.6     0             0     8,236          251eab9
R08     mlse_chan  sign-off    +102.0  0       +7.0     0             0     8,239          c4bb326
R09     top        groute      -56.7   -67.4   -254.8   0             1     see R09        ddd4e98
R10     top        groute      -39.8   -39.8   n/a      0             n/a   see R10        4ba6a91
R11     top        grid        n/a     n/a     n/a      n/a           n/a   n/a            4ba6a91
R12     top        sign-off    met     0       -82.2    0             0     71,809         8fff877
R13     top        sign-off    +43.2   0       -21.2    0             fail  see R13        860b6be
R14     top        sign-off    +18.8   0       -5.1     0             0     see R14        0ec21f7
R15     top        sign-off    +21.2   0       +0.024   0             0     see R15        8596bc9
R19     mlse_chan  sign-off    +70.7   0       +6.1     0             0     7,108          f76a46d
R20     mlse_chan  routed      +16.6   0       +10.0    0             0     7,698          74faf77
R21     top        groute      -61.5   -60.8   +13.5    0             n/a   71,805         a580a08
R22     mlse_chan  recovery    +10.2   0       +6.1     n/a           0     8,304          f92e878
R23     mlse_chan  sign-off    +10.2   0       +4.8     0             0     7,698          5517f83
R23     top        sign-off    +10.1   0       +4.5     0             0     66,899         947c136
R24     top        sign-off    +10.1   0       +5.9     0             0     66,900         127bf08
R25     mlse_chan  sign-off    +10.2   0       +4.8     0             0     as R23         130125e
R25     top        sign-off    +10.1   0       +5.9     0             0     as R24         130125e
======  =========  ==========  ======  ======  =======  ============  ====  =============  =======

Area is the placed cell, tap and macro area (partitions counted as macros at
the top).

2 Records
=========

* ``r01_first_synthesis.rst``: cell counts and the choice of E.
* ``r02_partition_placement.rst``: the partition through placement.
* ``r03_top_placement.rst``: the top with four partition instances.
* ``r04_early_signoff.rst``: constraints and taps of both levels.
* ``r05_own_checks.rst``: the project's own checks on bad inputs.
* ``r06_top_global_route.rst``: trial global route of the top, band capacity.
* ``r07_partition_routing.rst``: the partition routed, the SRAM pin grid.
* ``r08_partition_signoff.rst``: the partition's sign-off, SIGNOFF PASS.
* ``r09_top_routing.rst``: the top's clock trees, routing and sign-off run.
* ``r10_clock_distribution.rst``: the planned DIST and STAT distribution,
  trials at the tree and at global route.
* ``r11_power_grid.rst``: the halo rails, SRAM straps and upper layers of
  the top's grid.
* ``r12_top_closure.rst``: the top rebuilt with the fixed RTL, the repair on
  the routed database, and its sign-off run.
* ``r13_top_closure.rst``: trimmed clock stages centred on the clusters'
  range, hold in shift, and the repair on the routed top in one session.
* ``r14_top_closure.rst``: the repair's second route in sessions of their
  own, with a hold margin for ports and partition pins.
* ``r15_top_closure.rst``: the second global route with the clock nets known
  and kept, and slew repair by threshold-voltage swaps; SIGNOFF PASS.
* ``r15_timing_views.rst``: the Liberty views of both R15 levels calibrated
  to the flat timing at their ports.
* ``r16_route_threads.rst``: the detailed routes at four and eight threads.
* ``r17_release_1.1_eco.rst``: the functional ECO of release 1.1 on the
  routed release 1.0 top, and its sign-off.
* ``r18_signoff_schedule.rst``: the job slots of ``make signoff`` and its
  clean-checkout wall-clock.
* ``r19_release_1.1_power.rst``: release 1.1's power by group and unit at
  both levels, and the causes to be worked.
* ``r20_partition_clock_tree.rst``: the gated partition's clock tree and
  hold repair, the resized outline, four trials at the tree stage.
* ``r21_top_flow.rst``: the top to global route with calibrated views, leaf
  buffers below the clusters, delay cells for hold and the derived boundary
  margin, against the unchanged flow.
* ``r22_power_recovery.rst``: threshold-voltage recovery on release 1.1's
  routed partition, its timing and sign-off power, and the downsizing trial.
* ``r23_release_1.2.rst``: release 1.2 built from the sources, the
  partition's hold mended by recovery, the top's slew route and clock
  branch, both sign-offs and the two own checks that miss.
* ``r24_top_clock_and_slew.rst``: the top's slew stage again, with
  repeaters on the long slew nets and the far SRAM clock loads and the
  second partition's branch chosen by trial; the top's sign-off and every
  own check pass.
* ``r25_release_1.2_clean.rst``: ``make signoff`` in a clean checkout of
  tag ``v1.2``: both levels' routed databases as in R23 and R24, byte for
  byte, SIGNOFF PASS at both levels and every own check passed.
* ``r26_release_1.2_figures.rst``: release 1.2's pins, clock figures, gate
  enables, scan chains and timing-model differences, read from R25's views
  and reports for the integration notes and the specification.

The sign-off figures of each release, with the runs and commits that made
them, are gathered in *Amakihi-BERT Release Notes*.

The placement pictures ``chan_4_place.png`` and ``top_4_place.png`` are
those of R02 and R03, made by ``make pictures``. The routed pictures
``chan_6_final.png`` (R23) and ``top_6_final.png`` (R24) are made by ``make
routed-pictures``, and the top's clock network ``top_clock_tree.png`` (R24)
by ``make clock-picture``. The IR maps of the top's rails are
``top_ir_VDD.png`` and ``top_ir_VSS.png`` (``make ir-pictures``, from the
sign-off's analysis of R24). Hold is the worst hold slack before repair
up to R06, and after repair from R07 on (R10 has none). Unlike the other
columns it is the worst over every corner and mode that the run timed,
which in the sign-off runs from R15 on lies at FF.
