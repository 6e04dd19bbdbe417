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
The flow of this run is that of commit 85606d7.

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
DIST                2,688  397.8 / 418.5 / 428.2   423.2 / 444.2 / 462.3   360.6 / 401.6 / 436.2   TBD
STAT                1,898  398.1 / 418.6 / 425.8   403.8 / 429.1 / 444.2   383.3 / 411.9 / 439.3   TBD
cfg_clk             549    414.5 / 420.4 / 425.1   425.9 / 434.5 / 440.7   407.5 / 413.5 / 418.5   TBD
tb_clk              155    424.5 / 427.2 / 430.6   435.9 / 441.3 / 445.7   418.2 / 422.6 / 426.7   TBD
Partition pins      4      209.5 to 215.5          214.0 to 227.1          182.6 to 218.5          TBD
==================  =====  ======================  ======================  ======================  ======================

After the tree the core clock pins span 397.8 to 430.7 ps (33 ps). Routing
again took the DIST and STAT clusters about 30 to 40 ps below their global
route estimates, and the CH0 and CH1 branches 30 ps below CH2 and CH3. The
repair on the extracted wires matched the clusters to 436.6 ps (69 delay
stages, means 430.1 to 442.7 ps) and trimmed the partition branches to 206.3
to 232.1 ps, which spans the core clock pins from about 396 to 451 ps before
the second route.
