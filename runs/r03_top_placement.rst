.. ============================================================================
.. r03_top_placement.rst
.. Top with four partition instances through placement
.. ============================================================================

=======================
R03 Top Placement
=======================

``make top-place`` placed ``amakihi_top`` with its four ``mlse_chan``
instances (N, FN, N, FN), eight reorder SRAMs, two histogram SRAMs and six
regional clock gates, using the partition's abstract written from R02 (one
Liberty view per corner, each in its own session). It took 7 minutes on 4
threads. The die is 479.52 um by 239.76 um.

==========================  ====================
Figure                      Value
==========================  ====================
Setup WNS, core_clk         +19.8 ps
Setup WNS, cfg_clk          +219.4 ps
Setup TNS                   0
Hold, ideal clocks          -9.6 ps
Utilization                 63.3% (partitions as macros)
==========================  ====================

The worst core path is in the statistics flush, ``u_statistics.u_flush.fill``
(921.9 ps arrival). The worst cfg path is the bank label capture from the
timebase sample. Paths into the partitions are timed against the placed
abstract, so they leave out the partitions' own clock tree.

The placement is shown in ``top_4_place.png``. The host and clock-control
logic sits in the north band around the gate bank, the reorder and checker
next to the reorder SRAM columns in the east strip, and the ingress in the west
strip. The channels between partitions hold only band pipeline and buffer
cells.

Unchecked: the band heights have not been tried in a global route, and the
power grid reported 86 PDN-0195 warnings (vias dropped beside a reorder SRAM
halo at x = 450.9 um) that are not yet resolved.
