.. ============================================================================
.. r14_top_closure.rst
.. Routed-top repair with its second route in sessions of their own
.. ============================================================================

===============================
R14 Top Closure Run
===============================

R14 takes R13's first route (``5_route.odb``, unchanged inputs) through the
repair of commit 0ec21f7, by ``make top-final
top-abstract``: the repair and removal of the wires (``eco.tcl``, 143 s), the
second global route (``eco_groute.tcl``, 109 s, no overflow) and the second
detailed route with fill (``eco_route.tcl``, 1,975 s at eight threads, no
violation in the router's count). The partition is that of 4ba6a91.

1 Repair
========

The repair on the extracted wires matched the clusters to 436.6 ps (69
delay stages, means 430.1 to 442.7 ps) and trimmed the partition branches
to 206.3 to 232.1 ps. It repaired 23 slew violations (7 buffers, 4 resized),
93 hold endpoints (99 buffers) and 5 setup endpoints, then the paths from
ports and partition pins alone with a 50 ps hold margin (410 endpoints,
1,267 buffers), and slew once more. In all 1,451 cells were new, changed or
moved.

2 Results
=========

The sign-off run ``signoff run signoff/amakihi_top.toml --record`` gave:

::

    SIGNOFF FAIL amakihi_top (not signed off): 26 passed; failed: clocks;
    open: slack, electrical

The one failure is the pending row of the clock-pin slew, under which
nothing failed any more ("remove the row"). The row was removed after the
run. Routing, DRC and LVS pass, so the second route in sessions of its own
removed R13's routing, DRC and GDS failures.

================================  ============================================
Figure                            R14
================================  ============================================
Setup                             +18.8 ps (SS), +225.4 ps (TT), +271.8 ps (FF)
Hold                              -5.1 ps at SS on 5 endpoints in func and
                                  shift; +4.1 ps (TT), +0.6 ps (FF)
Slew                              5 pins at SS, 1 at TT, worst 369 ps at
                                  ``_27584_/A``
Clock-pin slew at TT              46.9 ps (limit 60)
Port-register skew at SS          36.6 ps (limit 50)
Routing, DRC, LVS                 0 violations, met
Static IR drop                    VDD 0.58%, VSS 0.57% (limit 1%)
Power, nominal workload           170.8 mW (117.6 mW the partitions, 42.1 mW
                                  the top's ten SRAMs)
================================  ============================================

The flat checks of the same database (``make check-clocks``, ``make
check-flat``) read:

::

    PASS  core insertion delay, port to every sink         502.7 ps  limit   590.0 ps
    PASS  core skew across the block                        83.6 ps  limit   100.0 ps
    PASS  core skew within u_ch0 (7016 sinks)               28.9 ps  limit    80.0 ps
    PASS  regional gate arrivals, spread of six              0.3 ps  limit    25.0 ps
    PASS  core sinks behind exactly one regional gate      32658 of 32658
    INFO  worst clock-pin slew at TT                        46.9 ps  against 60.0 ps at typical
    FAIL  hold slack -5.1 ps at SS, func mode
    RESULT PASS  flat timing func FF
    FAIL  hold slack -5.1 ps at SS, shift mode
    RESULT PASS  flat timing shift FF

The 50 ps pass met every path from ports and partition pins at FF (R13:
-32.2 ps at ``scan_in[35]``). The remaining hold misses are the return pipe
of ``u_ch0`` into ``u_adaptation.lms_sample`` at SS. Their capture cluster
lay about 25 ps later after the second route than on the first route's
wires, where the repair matched it, and the same cluster moved from 436 to
475 ps in R13. The slew misses are long nets whose repeaters the repair
sized on placement estimates (``_27584_/A`` is driven by a BUFx2 repeater).
The slew pass after hold in ``eco.tcl`` was added for the same pins in R13,
whose comment there reads them as nets behind hold buffers; they are not.
Both need a second repair on the second route's wires, which this run did
not make.

3 A wider repair margin
=======================

A repeat of the repair on the same first route with a 25 ps hold margin and
a 30% slew margin (commit e18683b), meant to absorb the second route's
movement, found 5,978 hold endpoints within the margin, inserted 2,092
buffers and stopped at the buffer limit of 5% (``RSZ-0060``). The margins of
0ec21f7 were restored (5adcc3b), and R14 stands as the final top of this
flow. Closing the last five hold endpoints and five slew pins needs a
repair on the second route's own wires, or a second route that keeps the
first route's clock wires.

4 Own checks and the clean build
================================

``make own-checks`` on the R14 databases gave:

::

    SCAN SHIFT PASS: amakihi_top, 40 chains, 33304 flops, 0 failed
    RESULT PASS  clock check top func SS   (and the five other sessions)
    RESULT FAIL  flat timing func SS, 1 failed      (hold -5.1 ps)
    RESULT PASS  gate enables func SS setup         (255.5 ps)
    RESULT PASS  gate enables func FF hold          (276.6 ps)
    PASS idle_power: stopped 4.30% of full load (4.999 of 116.137 mW), limit 15%
    PASS vt_share: SLVT 0.05% of 230883 cells (limit 32%)
    PASS partition_utilization: 54.41%, target 54%, band 52.68% to 55.32%
    RESULT FAIL  Liberty model of mlse_chan at FF, 1080 figures off

The bad twins of the scan, SLVT and utilization checks rejected their
damaged copies of these databases (a chain with a skipped flop, SLVT
86.35%, a partition moved 3.24 um). The other bad twins had not finished
when this record was written.

``make signoff`` in a clean clone with an empty ``build/`` rebuilt both
levels. The top's netlist came out identical to this run's (same checksum of
``6_final.v``), and its sign-off gave the same figures. Its record check
failed only because that checkout's ``runs/signoff.csv`` still held R12's
figures.
