.. ============================================================================
.. r15_top_closure.rst
.. Second route with the clock nets known and kept, and the drive repair
.. ============================================================================

===============================
R15 Top Closure Run
===============================

R15 takes R13's first route (``5_route.odb``, unchanged inputs) through the
routed-top repair again, with three changes whose causes were found on R14's
databases. The partition is that of 4ba6a91. The run was made by ``make
top-final top-abstract`` at commits 3b0b8ab (repair and second route) and
8596bc9 (drive repair); the sign-off figures below are from the last.

1 Causes found on R14
=====================

**The second global route did not know the clocks.** ``eco_groute.tcl`` read
no constraints, so the global router reported ``Found 0 clock nets``
(``GRT-0019``) and routed the 891 clock nets as signals on M2 to M7, where
the first global route (``groute_top.tcl``, with the constraints) had found
822 and kept them on M4 to M7. On R14's databases the DIST spine's wire went
from 34.6 fF on the first route to 47.5 fF on the second, and the south-east
arm reached its last buffer 12 ps later (250.3 against 262.5 ps at SS). The
clusters behind that arm (``clkbranch_dist_18/19/20``) came out 457 to
467 ps against the 436.6 ps they were matched to, and ``dist_6`` 418.7 ps:
that is the -5.1 ps hold miss of R14.

**Repair timed its new nets without wire.** After the extracted parasitics
are read, a net that repair makes or changes has no parasitics, and the
estimator falls back on the wire load model (``EST-0027``), which has no
wire. Repeaters on long nets were sized for no wire.

**A net can grow in any second route.** With every signal net routed anew,
``far_data[11]`` (an INVx2 driving 170 um to ``u_ch2`` and ``u_ch3``) came
out with 46 fF of wire and 334.1 ps of slew at SS; the repair on the first
route's wires had not seen it over the limit.

2 Changes
=========

* ``eco_groute.tcl`` reads the constraints, so the router finds all 891
  clock nets and routes them on the clock layers first.
* ``eco.tcl`` clears the global route of each clock net that it makes or
  changes (120 nets: the new delay stages and the nets they cut into), and
  ``eco_groute.tcl`` puts the first route's global route back on every
  other clock net (771) after its own global route and antenna repair, so
  that the detailed router follows the first route's clock topology.
* ``eco.tcl`` gives every net a placement estimate before it reads the
  extracted parasitics again, so that nets that repair makes or changes are
  timed with wire.
* A new stage, ``eco_drive.tcl`` (``6_eco_route.odb`` to ``6_final.odb``),
  swaps the driver of each pin over its slew limit for its SLVT twin. The
  kit's LEF gives both the same outline, pins and obstructions (only the
  threshold implant layer differs), so no cell moves and no wire changes. A
  swap that would take a hold path through the driver below the 10 ps
  margin is undone. On R15 it swapped one cell, ``_28772_`` (INVx2), and
  left no pin over its limit; hold through it went from 102.9 to 99.6 ps.

3 Trials that did not stand
===========================

* **A repair on the second route's wires with an incremental detailed
  route.** On a copy of R14's final database, a stage repaired hold with a
  5 ps margin (22 endpoints, 15 buffers) and slew with a 30% margin (55
  buffers), removed the wires of the 184 changed nets only and kept all
  others. The detailed router, in a session of its own, went from 0 to
  1,059,375 violations in its first pass, both with the guides of every net
  and with the guides of the changed nets alone, and then stopped with a
  segmentation fault after reporting zero-length segments in the kept
  wires. The approach was dropped.
* **Estimates from the incremental global route in eco.tcl.** Estimating
  the repair's nets from an incremental global route of the first route's
  guides stopped with ``EST-0104`` (after the clock trim's edits),
  ``EST-0005`` and then ``RSZ-0074`` (a global route that reached 1 of 6
  pins of an untouched net). The placement estimate stands instead.
* **The first version of eco_drive.tcl** extracted the parasitics in its
  own session before writing the database. Extraction drops the router's
  patches, and the sign-off read the written database with 2,250
  corner-spacing violations on M2 to M4 and five wires missing from the
  GDS. The stage now reads the parasitics that ``eco_route.tcl`` extracted
  after writing its database (8596bc9).

4 Repair and route
==================

The repair matched the clusters to 436.6 ps (69 delay stages, means 430.1
to 442.7 ps after trimming) and the partition branches to 206.3 to
232.1 ps, repaired 23 slew violations (7 buffers, 4 resized), 153 hold
endpoints (113 buffers) and 6 setup endpoints, then 420 endpoints from ports
and partition pins with the 50 ps margin (1,228 buffers), and slew once
more (12 nets, by resizing). 1,461 cells were new, changed or moved. The
second global route took 145 s with no overflow; the detailed route 1,856 s
at eight threads with no violation in the router's count.

Cluster means at SS after the second route (``clkbranch_*`` nets, extracted):

============================  ===========  ===========
Cluster                       R14          R15
============================  ===========  ===========
earliest                      418.7 ps     432.3 ps
``clkbranch_dist_6_0``        418.7 ps     438.3 ps
``clkbranch_stat_15_0``       444.7 ps     439.4 ps
``clkbranch_dist_19_0``       467.2 ps     473.9 ps
latest                        467.2 ps     473.9 ps
============================  ===========  ===========

The spread of cluster means fell from 48.5 to 41.6 ps, and the clusters at
both ends of R14's hold miss now lie 1.1 ps apart. The south-east arm's
clusters remain the latest: its first net, ``clkarm_dist_south_east_0``,
lost the first route's global route because a delay stage cut into it, and
its new route carries 14.2 fF of wire against 8.8 fF on the first route.

5 Results
=========

Before the drive repair (commit 3b0b8ab), the sign-off run read 28 passed,
with hold met at every corner (+0.024 ps at FF, +23.3 ps at SS), the stale
pending row of hold failed as "remove the row", and one pin open over the
slew limit (``_28772_/Y``, 334.1 ps at SS). The row was removed. After the
drive repair (8596bc9), ``signoff run signoff/amakihi_top.toml --record``
gave:

::

    SIGNOFF PASS amakihi_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

================================  ============================================
Figure                            R15
================================  ============================================
Setup                             +21.2 ps (SS), +225.5 ps (TT), +274.9 ps (FF)
Hold                              +0.024 ps (FF), +14.8 ps (TT), +23.3 ps (SS),
                                  the same in shift
Slew                              no pin over its limit
Clock-pin slew at TT              43.3 ps (limit 60)
Port-register skew at SS          39.0 ps (limit 50)
Clock skew (sign-off's)           76.4 ps
Routing, DRC, LVS                 0 violations, met
Static IR drop                    0.58% (limit 1%)
Power, nominal workload           170.8 mW
Cell area, top's own cells        4,607.3 um^2
================================  ============================================

The hold margin at FF is 0.024 ps, on the path from
``u_reorder.return_valid[2]_reg`` into reorder SRAM 4. It is met, and the
figure is what the sign-off read; it leaves no room for any later change of
the routed top. The check lines are in ``runs/excerpts/amakihi_top_signoff.txt``
and the figures in ``runs/signoff.csv``.

6 Flat timing, own checks and release run
=========================================

``make own-checks`` on the R15 databases gave:

::

    SCAN SHIFT PASS: mlse_chan, 8 chains, 7008 flops, 0 failed
    SCAN SHIFT PASS: amakihi_top, 40 chains, 33304 flops, 0 failed
    RESULT PASS  clock check chan (func and shift, SS, TT, FF)
    PASS  core insertion delay, port to every sink         510.1 ps  limit   590.0 ps
    PASS  core skew across the block                        87.4 ps  limit   100.0 ps
    PASS  core skew within u_ch0 (7016 sinks)               28.9 ps  limit    80.0 ps
    PASS  regional gate arrivals, spread of six              1.0 ps  limit    25.0 ps
    PASS  core sinks behind exactly one regional gate      32658 of 32658
    RESULT PASS  clock check top (func and shift, SS, TT, FF)
    RESULT PASS  flat timing func SS, func FF, shift SS, shift FF
    RESULT PASS  gate enables (func SS setup 261.6 ps, func FF hold 279.4 ps,
                 shift SS setup 5070.5 ps, shift FF hold 865.7 ps)
    PASS idle_power: stopped 4.31% of full load (5.008 of 116.164 mW), limit 15%
    PASS vt_share: SLVT 0.05% of 230893 cells (limit 32%)
    PASS partition_utilization: 54.41%, target 54%, band 52.68% to 55.32%
    PASS channel: 10.776 to 10.824 um (limit 12 um)
    RESULT FAIL  Liberty model of mlse_chan at SS, 1200 figures off
    RESULT FAIL  Liberty model of mlse_chan at FF, 1080 figures off
    RESULT FAIL  Liberty model of amakihi_top at SS, 2017 figures off
    RESULT FAIL  Liberty model of amakihi_top at FF, 1710 figures off

The flat timing reads setup +21.2 ps and hold +23.3 ps at SS, and hold
0.0 ps (at one decimal, met) at FF on ``u_valid_delay.quiet[2]_reg`` to
``u_valid_delay.in_flight[7]_reg``, in both modes. The Liberty check fails
on the models of both levels (``liberty_model`` in ``signoff/pending``):
the partition's by up to 24.3 ps at SS and 12.2 ps at FF, the top's by up
to 60.0 ps at SS (setup at the inputs) and 40.1 ps (early clock to output),
all in the optimistic direction. The top's models had not been checked on
R14. The integration notes (section 6) give the figures and the margins
that a chip using them must keep.

Every bad twin rejected its damaged copy of the R15 databases: scan (a
skipped flop), clocks (a missing SPEF, 1 pF on a partition leaf net, a
20 ps clock slew limit, a DIST flop moved ahead of the gates), flat timing
(a loaded clock net), gate enables (the CH2 enable tied high, a 600 ps
clock), idle power, SLVT, utilization and Liberty (a damaged ``dr_valid``
arc). The clock twin's damage of the top's SPEF first stopped, since it
looked for the literal names that the SPEF's name map replaces; it was
fixed to read the map and then rejected all four inputs.

``signoff run signoff/amakihi_top.toml --release`` on the same databases
gave ``SIGNOFF PASS amakihi_top: 30 passed``.
