.. ============================================================================
.. r10_clock_distribution.rst
.. Planned DIST and STAT distribution, trials at tree and global route
.. ============================================================================

===================================
R10 Planned Clock Distribution
===================================

R09 built the DIST and STAT trees with the tree builder alone. The DIST
sinks lie from the sample pins in the west to the reorder SRAMs in the east,
and the tree spread over 144 ps after the tree and 305 ps routed, with one
leaf at a 381 ps slew. The arrivals at the routed sinks rose with their
distance from the gate bank:

==========================================  ======  =======================
DIST sinks of R09, by place                 Sinks   Routed latency ps
==========================================  ======  =======================
West strip, middle height                   304     428 to 701
Near the bank, north band                   201     531 to 546
Reorder columns, east                       401     594 to 678
South band, under CH1                       181     396 to 434
==========================================  ======  =======================

It set the 701 ps insertion, the 305 ps block skew, the 164 ps port-register
skew and the scan hold misses of R09. The distribution of specification
9.3 replaces it: a spine buffer at each gate, repeated arms to hubs in the
bands and strips, clusters of about 120 sinks with a branch and a cluster
buffer each, local trees from the tree builder, and BUFx4 delay stages in
front of each cluster buffer to one target.

The plan was tried on placed databases at the clock tree stage and at
global route, one change at a time, with the partition views of R08. The
table below gives the arrivals at SS after the tree (``5_cts.balance.rpt``),
each group's minimum to maximum in ps, with the partitions as the means of
their flip-flops.

=====  ===========================================  ===========  ===========  ===========  ===========
Trial  Change                                       DIST         STAT         cfg_clk      Partitions
=====  ===========================================  ===========  ===========  ===========  ===========
R09    tree builder alone                           386 to 530   411 to 508   443 to 455   436 to 457
1      BUFx12 arms, repeaters every 60 um           436 to 507   432 to 467   468 to 480   449 to 467
2      clusters at most 60 um across, SRAM          434 to 479   450 to 480   471 to 483   468 to 485
       buffers two levels above the leaf
3      new rows and grid, port registers moved      428 to 481   433 to 470   473 to 482   458 to 473
5      BUFx24 spine and hubs, BUFx16f repeaters     404 to 450   392 to 441   446 to 454   423 to 443
       every 90 um
=====  ===========================================  ===========  ===========  ===========  ===========

Trial 1 showed the cost of the arms. Each BUFx12 stage with 60 um of wire
took 37 ps, so the west arm of six stages came to 220 ps. Longer steps of
90 um cost less per um, since the buffer's own delay dominates. The
farthest cluster then sets the target, and the clusters near the bank take
up to eight delay stages (179 to 224 delay buffers in all).

At global route the spine buffer of trial 3 drove six arms with 60 fF and a
78 ps slew, and the hub of the north-east arm nine branches with 51 fF, 115
ps in its stage. Those two stages came in 20 to 60 ps later than estimated,
which led to the BUFx24 spine and hub buffers of trial 5. In a global route
of trial 5's tree on the later netlist, the partition branches, single
BUFx12 buffers at the gates with up to 200 um of wire to the clock pins,
moved by 16 to 37 ps against their estimate (CH3 245 to 281 ps, CH0 237 to
218 ps). The branches now have repeaters like the arms and a buffer above
each clock pin.

The setup miss of R09 at ``smp_valid`` came back in trial 1 at global route
(-125 ps). The register sits behind an AND gate, so the move of port
registers to their pins took it only once the move followed up to two gates
of the port's own. In trial 3 at global route the worst path was -92.5 ps,
then -39.8 ps in trial 5 before that change. Hold repair at global route
found 138 endpoints in trial 3 (R09: 1,296) and ended in 162 hold buffers.

A trial of the repair on the routed database of R09 (``flow/eco.tcl``)
found 1,908 hold endpoints at -127.4 ps with extracted parasitics, and the
repair with at most 5% new buffers left -83.4 ps. The router then routed the
whole design again from new guides, not only the changed nets, so the stage
routes again only when repair changed a cell. The trial was stopped there.

Not checked in these trials: routing in detail and any figure with
extracted parasitics. Those come from the full run of the top that follows.
