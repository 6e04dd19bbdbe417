.. ============================================================================
.. r13_top_closure.rst
.. Top rebuilt with trimmed clock stages and the routed-top repair
.. ============================================================================

===============================
R13 Top Closure Run
===============================

The top was rebuilt from the tree stage on R12's placement (placement inputs
unchanged since 8fff877), with the partition of 4ba6a91, by ``make
top-final top-abstract`` at four threads and the routed-top repair at eight.
The flow of this run is that of commit 85606d7, with the repair's time
bound of 860b6be.

1 Causes taken from R12
=======================

* Block skew. The clusters were matched in whole BUFx4 stages of about
  24 ps, which left the cluster means 23 ps apart and the partition pins
  21 ps apart, and the partitions were balanced by their mean latency,
  although their latest pins (the SRAMs) sit 15 ps above the mean. Routing
  then moved the clusters and two partition branches about 35 to 40 ps
  earlier than their estimates.
* Hold in shift. The reset pins and the synchronizer stages are timed on
  one scan clock only in shift, and no repair saw that mode.
* Slew. Routed signal nets read up to 1.4 times the slew of their global
  routes, against a margin of 15%.
* Clock-pin slew. One ``cfg_clk`` leaf (BUFx8, 24 sinks over 52 um) gave
  76 ps at SS and 65 ps at TT.
* Routed-top repair. Its second route went without the global-route layer
  adjustments of the first.

2 Changes
=========

* The last delay stage of each cluster and of each partition branch takes,
  of BUFx2 to BUFx8 and HB1xp67 to HB4xp67, the master that brings its
  latency closest to the target (specification 9.3).
* The partition views give the earliest and latest clock pin of the
  partition (187.5 and 215.2 ps), and the partition branches are delayed so
  that this range is centred on the clusters' range of clock pins.
* A stage after the trees repairs hold in shift at the synchronizer inputs,
  with a margin of 40 ps (``flow/hold_shift_top.tcl``).
* Global route repairs slew with a 30% margin and hold with 15 ps.
* ``flow/eco.tcl`` re-matches and trims the clusters and trims the
  partition branches on the extracted wires, gives a tree buffer with a
  clock pin over 66 ps at SS the next larger buffer, repairs slew, hold and
  setup, and routes the top again with the first route's settings.

A trial of the repair on R12's routed database that kept the old wires and
routed only the changed nets began its detailed route with 111,992
violations at 20% and 383,052 at 30% (the first route of R12: 551 and
1,738), so the repair routes the whole top again.

3 Clock arrivals
================

The arrivals at SS, in ps (min / mean / max), are given in the table below.
The partition rows give the clock pin, to which the partition adds 187.5 to
215.2 ps.

==================  =====  ======================  ======================  ======================  ======================
Group               Pins   After the tree          After global route      Routed, before repair   After repair
==================  =====  ======================  ======================  ======================  ======================
DIST                2,688  397.8 / 418.5 / 428.2   423.2 / 444.2 / 462.3   360.6 / 401.6 / 436.2   421.5 / 443.9 / 475.0
STAT                1,898  398.1 / 418.6 / 425.8   403.8 / 429.1 / 444.2   383.3 / 411.9 / 439.3   407.4 / 433.6 / 450.8
cfg_clk             549    414.5 / 420.4 / 425.1   425.9 / 434.5 / 440.7   407.5 / 413.5 / 418.5   407.4 / 413.2 / 417.7
tb_clk              155    424.5 / 427.2 / 430.6   435.9 / 441.3 / 445.7   418.2 / 422.6 / 426.7   417.7 / 422.0 / 425.8
Partition pins      4      209.5 to 215.5          214.0 to 227.1          182.6 to 218.5          203.9 to 233.9
==================  =====  ======================  ======================  ======================  ======================

After the tree the core clock pins span 397.8 to 430.7 ps (33 ps). Routing
again took the DIST and STAT clusters about 30 to 40 ps below their global
route estimates, and the CH0 and CH1 branches 30 ps below CH2 and CH3. The
repair on the extracted wires matched the clusters to 436.6 ps (69 delay
stages, means 430.1 to 442.7 ps) and trimmed the partition branches to 206.3
to 232.1 ps, which spans the core clock pins from about 396 to 451 ps before
the second route.

The second route moved one DIST cluster from 436 to 475 ps. The flat clock
check of the final database (``make check-clocks``) reads:

::

    PASS  core insertion delay, port to every sink         508.6 ps  limit   590.0 ps
    PASS  core skew across the block                        88.4 ps  limit   100.0 ps
    PASS  core skew within u_ch0 (7016 sinks)               28.9 ps  limit    80.0 ps
    PASS  regional gate arrivals, spread of six              0.4 ps  limit    25.0 ps
    PASS  core sinks behind exactly one regional gate      32658 of 32658
    INFO  worst clock-pin slew at TT                        44.4 ps  against 60.0 ps at typical, at sw_addr[6]_reg/CLK

4 Repair and second route
=========================

The shift stage found eight synchronizer inputs short by up to 50.8 ps and
inserted 50 buffers. Global route repaired 329 slew violations (255
buffers, 144 resized), 90 setup endpoints (worst -40.5 ps before, +0.6 ps
after) and 732
hold endpoints (839 buffers, worst -21.3 ps before). The first route ended
with no violation in the router's count. The repair on the routed top
resized no leaf, added 69 cluster delay stages, repaired 23 slew violations
(7 buffers), 93 hold endpoints (99 buffers) and 5 setup endpoints, and
changed 184 cells in all. The second route, in the repair's own session,
ended with no violation in the router's count.

5 Sign-off
==========

``signoff run signoff/amakihi_top.toml --record`` gave:

::

    SIGNOFF FAIL amakihi_top (not signed off): 23 passed; failed: routing,
    drc, lvs, clocks; open: slack, electrical

================================  ============================================
Figure                            R13
================================  ============================================
Setup                             +43.2 ps, every corner and mode
Hold                              -10.1 ps (SS) to -21.2 ps (FF), one or two
                                  endpoints, ``scan_in[35]`` to
                                  ``far_addr[9]_reg``
Slew at SS                        3 pins, worst 457 ps at ``_27584_/A``
                                  (reorder SRAM 4 write data, behind a
                                  BUFx2 repeater)
Clocks                            every item met; the pending row for the
                                  clock-pin slew is no longer needed
Routing, DRC                      corner spacing M2 to M6 (2,113), minimum
                                  area M2 to M4 (20,404), V1 enclosure by M2
                                  (23,193)
LVS                               four M2 wires of the database missing from
                                  the GDS
IR, power                         met, 170.7 mW
================================  ============================================

The routing, DRC and LVS failures come from the second route, which the
router itself counted clean, as in R12. The first route of both runs, from
sessions of their own, was clean. The repair therefore now stops after it
removes the wires, and the second global and detailed routes run as
sessions of their own (``eco_groute.tcl``, ``eco_route.tcl``), as the
first ones do. Why a route in the repair's session breaks these rules is
not found.

The flat timing (``make check-flat``) reads hold -22.5 ps at SS and -32.2 ps
at FF in func, and -22.6 and -33.1 ps in shift, at three ``scan_in`` ports
and one partition output (-0.7 ps at FF, ``u_ch1/dr_block[5]_reg``). The
repair's session met them all by at least 9 ps. Its port budgets count from
the register nearest the mean clock arrival of the top's own registers,
while the flat mean takes in the partitions' 28,064 flip-flops, and the
partition's timing view gives an early clock-to-output about 24 ps later
than its netlist. The repair now treats paths from ports and partition pins
once more, alone, with a 50 ps margin, and repairs slew after hold. The
figures of this run were not kept in ``signoff.csv``, since its layout
fails.
