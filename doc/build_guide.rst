.. ============================================================================
.. build_guide.rst
.. Building, checking and releasing Amakihi-BERT
.. ============================================================================

========================
Amakihi-BERT Build Guide
========================

Amakihi-BERT is built by GNU make from its own checkout and the installed
tools listed in the README. The partition ``mlse_chan`` is built first, and
the top ``amakihi_top`` is built on the partition's views. ``make signoff``
takes both levels from ``rtl/`` to GDS, signs each off with the installed
``signoff`` command, runs the project's own checks and writes the hand-off.

1 Repository Layout
===================

The folders of the checkout are listed in the table below.

=====================  ====================================================================================================
Folder                 Contents
=====================  ====================================================================================================
``doc/``               specification (with floorplan and clocking), ports and registers, integration notes, design review
                       results, build guide and release notes
``rtl/``               SystemVerilog of both levels, macro behavioural models in ``rtl/macros/``
``model/``             Python reference model. ``model/gen_cases.py`` writes ``tests/cases/``.
``tb/``                top-level testbench, four-state reset simulation, scan shift and power activity benches
``constraints/``       SDC of each level and mode (ps, fF)
``flow/``              Yosys and OpenROAD scripts, one per stage
``scripts/``, ``mk/``  the project's own checks (scan shift, clock tree, flat timing, idle power, SLVT, utilization,
                       Liberty views), the calibration of the timing views and the hand-off
``eco/``               patch and register list of the release 1.1 ECO
``signoff/``           sign-off configurations, locked limits and the pending list
``runs/``              table of runs, run records, layout pictures, ``runs/signoff.csv``
=====================  ====================================================================================================

2 Make Targets
==============

The main targets are listed in the table below. Every build output is
written under ``build/``, apart from the pictures and the table that the
table below places in ``runs/``.

===================================  ================================================================================================
Command                              Result
===================================  ================================================================================================
``make chan-final chan-abstract``    partition from RTL to routed database, GDS, netlist, SPEF and views in ``build/chan``. The
                                     detailed route writes ``5_route.odb``, and the recovery stage (``flow/recover.tcl``, ``make
                                     chan-recover``) swaps threshold voltages on it, fills it and writes ``6_final.odb``.
``make top-final top-abstract``      top from RTL to routed database and GDS in ``build/top``, on the partition's views. The routed
                                     top is repaired and routed again (``flow/eco.tcl``, ``eco_groute.tcl``, ``eco_route.tcl``) and
                                     its last slew misses are taken by threshold-voltage swaps (``eco_drive.tcl``, ``6_drive.odb``)
                                     and by repeaters and a route of their nets alone (``eco_slew.tcl``, ``eco_patch_route.tcl``,
                                     ``6_slew.odb``), each at eight threads and 90 minutes at most. The recovery stage (``make
                                     top-recover``) then writes ``6_final.odb``.
``make signoff``                     both levels from the sources, ``signoff run`` on each, the calibrated views, every own check and
                                     the hand-off, as one parallel graph with 15 job slots in which the flow stages go first (hours,
                                     outside CI)
``make handoff``                     both levels as built from the sources, one folder per level in ``build/handoff``: GDS, LEF,
                                     Liberty at SS, TT and FF, latency files, netlist, SPEF, SDC per mode and corner with the port
                                     delay references resolved, scan chain listing and supply pins, with a checksum manifest
``make own-checks``                  every own check of both levels and every ``-bad`` twin, side by side
``make check-scan``                  one own check, and likewise the other ``check-*`` targets. Each has a ``-bad`` twin that must
                                     fail.
``make check-handoff-sdc``           every port's setup and hold slack with the resolved SDC files, in a session without the sign-off
                                     command's files, against the project's SDC (``-bad`` twin)
``make check-liberty``               each level's calibrated Liberty views against the flat timing at its ports, at the calibration's
                                     ideal point and at a weak-driver point that no calibration sees (``-bad`` twin on a damaged
                                     view)
``make gate-enables``                setup and hold of the six regional gate enables in both modes on the routed top (``-bad`` twin)
``make gate-enables-chan``           setup and hold of the 49 local gate enables (ENA in func, SE from ``scan_en`` in shift) on the
                                     routed partition alone (``-bad`` twin with a tied ENA and a tied SE)
``make check-release-sums``          in a checkout of release 1.1, the rebuilt databases, netlists and DEF of release 1.0 against
                                     ``runs/release_1.0.sha256`` (``-bad`` twin)
``make eco-route eco-final``         an ECO in ``build/eco`` on the routed top of ``build/top``, with ``ECO_PATCH`` and
                                     ``ECO_REGISTERS`` (section 6)
``make signoff-eco``                 ``signoff run signoff/amakihi_top_eco.toml`` on the ECO (release 1.1's configuration)
``make eco-checks``                  every own check on the ECO
``make eco-handoff``                 the ECO's hand-off in ``build/eco/handoff``
``make eco-timing``                  the worst setup and hold slack of release 1.0 and release 1.1 in each mode and corner, from
                                     their sign-off reports, in ``runs/eco_timing_release_1.1.rst``
``make routed-pictures``             pictures of the routed levels in ``runs/``
``make clock-picture``               the top's clock network in ``runs/``
``make ir-pictures``                 the IR maps of both rails of the top in ``runs/``
``python3 model/gen_cases.py``       regenerates ``tests/cases/``
===================================  ================================================================================================

The test command of CI and what it runs are given in the README.

3 Stages and Threads
====================

A stage is redone when the content of its inputs changes, so ``build/`` may
be kept between sessions or removed at will. Every stage runs at a fixed
thread count that the command line cannot change, so that its result
repeats exactly. The count is four, and eight for the detailed routes and
the repair and ECO stages. The detailed router gives byte-identical
databases at four and at eight threads on both levels
(``runs/r16_route_threads.rst``).

The recovery stage of each level runs at four threads, and its rules are
given in the specification, section 9.7. Beside its database it writes the
files listed in the table below.

==============================  ==============================================================
File                            Contents
==============================  ==============================================================
``recover_swaps.txt``           every swapped cell with its master before and after, by name
``recover_power_before.rpt``    power at SS before the swaps, with the timer's default activity
``recover_power_after.rpt``     the same after the swaps
``recover_downsize.rpt``        the same with the downsizing trial applied (not kept)
``recover_shift_*.txt``         endpoints under a margin in the shift constraints
``recover.log``                 the hold pass's and each band's swaps, the swaps taken back and the worst slacks
==============================  ==============================================================

4 Job Slots in ``make signoff``
===============================

In ``make signoff`` a command holds a job slot for each of its threads
(``scripts/cores.sh``), out of 15. The chain of flow stages, the longest in
the graph, goes first. While a flow stage waits for slots, and for a minute
after one ends, no other command takes a slot. Until the top's last flow
stage has ended (``build/flow.pending``), every other command leaves eight
slots free, less those that flow stages hold.

A sign-off goes next. While one waits, no check takes a slot, because among
checks that keep taking slots as they come free it would seldom find six or
eight slots free at once. Checks take turns by age. The partition's
sign-off runs at six cores beside the top's eight-thread stages, and the
top's at eight after the last flow stage.

The checks' timing and power sessions run at two threads
(``CHECK_THREADS``), since a session of the whole top keeps about two cores
busy at four threads. Their reports are the same at one, two and four
threads (R18). The Liberty flat timing sessions, which time the whole top,
run at one thread, with the same table byte for byte as at four. Each
writes one table (``build/LEVEL/ports/``), made as soon as the level is
routed and read by both the calibration and the Liberty check. The
hand-off SDC files are resolved and checked by one target for each level
and mode, four side by side.

The clean-checkout build times of each release are given in *Amakihi-BERT
Release Notes*.

5 Continuing a Run
==================

A ``make signoff`` that the end of a machine slot cuts off continues in the
next slot. Keep the checkout and its ``build/``, and run ``make signoff``
again. Every finished stage is kept by its content stamp. A stage that was
running leaves a marker ``LOG.running`` naming its output, and ``make
signoff`` first removes that output, which may be written only in part, so
the stage runs again from its start. A run continued in this way counts as
a clean-checkout run only if every stage ran from that one checkout, with
``build/`` empty at its start.

6 ECO Stages
============

The ECO stages of ``mk/eco.mk`` make a functional ECO on the routed top of
``build/top``, in ``build/eco``, and are not part of ``make signoff``. They
take the ECO's patch and its register list from the command line:

::

    make eco-route eco-final ECO_PATCH=PATCH ECO_REGISTERS=REGISTERS

``PATCH`` is a patch of ``rtl/`` and ``tb/``, and ``REGISTERS`` lists the
registers whose next state the patch changes, new ones included. The
stages fail if either is missing.

The patch is applied to a copy of ``rtl/`` and ``tb/``, which is
synthesized. The changed registers' cones are carried into the routed top
and placed in free sites (``flow/eco_patch.tcl``). They are routed with
every other wire held (``eco_patch_route.tcl``), in rounds that release the
held nets named by the router's rule check against the released top's
markers (``eco_drc.tcl``). The last hold misses are buffered and routed
alike (``eco_hold.tcl``), and the whole top is checked once more
(``eco_finish.tcl``). Every stage runs at eight threads, for 60 minutes at
most, and 90 for each held route. ``make signoff-eco``, ``make eco-checks``
and ``make eco-handoff`` then judge the result (section 2).

Release 1.1's patch and register list are ``eco/release_1.1.patch`` and
``eco/registers.txt``. They have been part of ``rtl/`` and ``tb/`` since
release 1.2, so release 1.1's ECO is rebuilt from its tag (section 7).

7 Releases and Tags
====================

This checkout builds release 1.2. ``rtl/`` and ``tb/`` carry release 1.1's
fix and later changes, so releases 1.0 and 1.1 are built from their tags.
Each release is built from its tag in a clean clone, with an empty
``build/``:

::

    git checkout v1.1
    make signoff

The tags are listed in the table below. Release 1.0 has the layout of
release 1.0.1, so tag ``v1.0.1`` rebuilds it. In a clone that carries no
tags, the commit in the table stands for the tag.

=======  ==========  =======  ================================================================================================
Release  Tag         Commit   What ``make signoff`` builds there
=======  ==========  =======  ================================================================================================
1.0.1    ``v1.0.1``  d31cf4e  both levels of release 1.0 with the calibrated views, their sign-off, checks and hand-off
1.1      ``v1.1``    e9d8d2c  release 1.0 as above, then the ECO of ``eco/release_1.1.patch``, its sign-off, checks and
                              hand-off
1.2      ``v1.2``    130125e  both levels of release 1.2 from the sources, their sign-off, every own check and the hand-off
                              (4 h 10 min in R25)
=======  ==========  =======  ================================================================================================

In the checkout of release 1.1, ``make check-release-sums`` compares the
rebuilt release 1.0 databases, netlists and DEF with
``runs/release_1.0.sha256``, which was written from a build at d31cf4e. The
checkout of release 1.0.1 has neither the target nor the file. Each
checkout describes its own targets in its README.
