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
Timing is at SS (0.63 V, 100 C) in func mode with ideal clocks, placement
parasitics, 5% derates on cells and nets and 10% on the SRAMs' typical-only
views, so every figure is an estimate until routing. Overflow is the global
placer's routability estimate, except for R06, which is a global route. No run has
reached routing, so no DRC count exists.

======  =========  ==========  ======  ======  =======  ============  ====  =============  =======
Run     Level      Stage       WNS ps  TNS ps  Hold ps  Overflow      DRC   Area um^2      Commit
======  =========  ==========  ======  ======  =======  ============  ====  =============  =======
R01     both       synthesis   n/a     n/a     n/a      n/a           n/a   6,319 / 3,060  bb10556
R02     mlse_chan  placement   +135.6  0       -10.1    0.13% tiles   n/a   7,977          6216ac9
R03     top        placement   +19.8   0       -9.6     not reported  n/a   70,878         6216ac9
R04     both       early       n/a     n/a     n/a      n/a           n/a   n/a            6216ac9
R06     top        groute      -451.1  -16454  n/a      0             n/a   70,878         6216ac9
======  =========  ==========  ======  ======  =======  ============  ====  =============  =======

Area is the placed cell, tap and macro area (partitions counted as macros at
the top). Hold is the worst hold slack with ideal clocks, before any hold
repair.

2 Records
=========

* ``r01_first_synthesis.rst``: cell counts and the choice of E.
* ``r02_partition_placement.rst``: the partition through placement.
* ``r03_top_placement.rst``: the top with four partition instances.
* ``r04_early_signoff.rst``: constraints and taps of both levels.
* ``r05_own_checks.rst``: the project's own checks on bad inputs.
* ``r06_top_global_route.rst``: trial global route of the top, band capacity.

The placement pictures are ``chan_4_place.png`` and ``top_4_place.png``,
made by ``make pictures``.
