.. ============================================================================
.. r09_top_routing.rst
.. Clock trees, routing and sign-off run of the top
.. ============================================================================

===============================
R09 Top Routing
===============================

The top was placed on the routed partition's views of R08 and taken through
scan stitching, clock trees, global and detailed route (``make top-final``,
8 threads).

1 Clock trees
=============

The first tree came from the tree builder alone, with the six gates as the
sinks of ``core_clk``. It balanced the gated regions against the partitions'
Liberty latency by putting 8 delay buffers in front of some gates, so the
gate arrivals spread over 92 ps (51.8 to 143.9 ps) against the limit of
25 ps. The trunk and the partition branches are now built by the flow
(specification 9.3), and the tree builder works only below DIST and STAT and
on ``cfg_clk`` and ``tb_clk``. The arrivals at SS after the tree, placement
parasitics, are listed in the table below.

==========================  =====  ========  ========  ========
Group                       Pins   Min ps    Mean ps   Max ps
==========================  =====  ========  ========  ========
Six gate clock pins         6      33.6      33.7      33.9
Partition pins, CH0 to CH3  4      239.3     249.1     259.8
Partition flip-flops        28032  436.1     446.2     456.6 (means of the four copies)
DIST                        2624   386.2     445.8     529.8
STAT                        1329   410.9     441.5     508.3
cfg_clk                     541    443.1     449.1     455.4
tb_clk                      152    447.1     449.6     452.2
==========================  =====  ========  ========  ========

The DIST region spans the die from the sample pins in the west to the
reorder SRAMs in the east, and its tree of eight levels spreads over 144 ps,
which alone breaks the 100 ps skew limit across the block. Every other tree
was delayed to DIST's mean of 445.9 ps (4 to 15 buffers at each root).

The chains of the top's own flip-flops came out as six ``core_clk`` chains
of 657 or 658, one ``cfg_clk`` chain of 536 on bit 38 and one ``tb_clk``
chain of 150 on bit 39. A first run had put the ``tb_clk`` chain on bit 34,
whose functional output budget counts from ``core_clk``, and read -311 ps
there; the chains now keep fixed bits that the SDC budgets on their own
clocks.

2 Routing
=========

Global route found no overflow (11.5% of the M2 to M7 capacity). Timing
with global-route parasitics was -517 ps before repair and -56.7 ps after
it, on the path from ``smp_valid`` to ``u_ingress.pin_valid_reg``, whose
register was placed far from its pin:

::

    400.0  961.3 v input external delay
    232.1 1193.3 v smp_valid (in)
    324.9 1647.4 v place5942/Y (BUFx2_ASAP7_75t_L)
    392.8 2040.2 v _39003_/Y (AND2x2_ASAP7_75t_L)

Hold repair after global route found 1,296 endpoints, the worst -254.8 ps on
scan paths (``sw_data[12]_reg/SI``) between flip-flops of the DIST tree's
early and late branches. Its repair, which reroutes incrementally after each
change, was still running after 20 minutes and was taken out of the stage,
so hold at the top rests on the repair after the tree with placement
parasitics. The first detailed route ended with one violation left and was
lost when filler placement found no SLVT fillers, and the route stage now
writes a checkpoint before fill.

3 Sign-off run and own checks
=============================

The routed top was judged by ``signoff run signoff/amakihi_top.toml`` and by
the project's own checks on the same databases. The own checks gave the
figures in the table below.

========================================  ==========================================
Check                                     Result
========================================  ==========================================
Scan shift, ``make check-scan``           PASS, 40 chains of the top and 8
                                          of the partition, 32,661 flip-flops
Gate arrivals, ``make check-clocks``      0.3 ps spread (limit 25 ps)
One gate per core sink                    32,025 of 32,025
Core insertion at SS, flat                701.4 ps maximum, 470.5 ps mean
Skew across the block at SS               304.8 ps (limit 100 ps)
Skew within each partition                27.9 ps (limit 80 ps)
Flat timing, ``make check-flat``          setup -32.6 ps at SS; hold -161.4 ps at FF
Hold inside each partition, flat          +7.0 ps at FF
Hold across the partition boundary        -133.8 ps at FF (u_ch3 dr_data to reorder)
SLVT share, ``make check-vt``             0.05% of 224,935 cells
Utilization, ``make check-utilization``   54.01%, channels 10.776 to 10.824 um
Idle power, ``make check-power``          4.49% of full load (5.06 of 112.6 mW)
========================================  ==========================================

The failures of the sign-off run are listed with their figures in
``signoff/pending``. A first run also failed structure (two constant and 36
unread host-bus bits) and crossings (3,375 unlisted crossings between
``core_clk`` and ``cfg_clk``, and the timebase and reset crossings). The
configuration now declares the two clocks related and lists the crossings
and the unused bits with their reasons, and a run of those two checks alone
passed.

The verdict of the complete run was:

::

    SIGNOFF FAIL amakihi_top (not signed off): 22 passed; failed: structure,
    crossings, ir, clocks, electrical, record; open: routing, slack

DRC passed on the 231 windows that the command drew, with the four
partitions included from their GDS, and so did LVS, the grid, equivalence,
the bench on the netlists (24 runs) and levels, which accepts the
partition's passing run of R08. The top's power on the nominal workload is
167.4 mW with each partition counted at its own 29.2 mW. The checks and
their verdicts are kept in ``excerpts/amakihi_top_signoff.txt``.
