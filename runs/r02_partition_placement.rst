.. ============================================================================
.. r02_partition_placement.rst
.. Partition through global and detailed placement
.. ============================================================================

=============================
R02 Partition Placement
=============================

``make chan-place`` took ``mlse_chan`` from synthesis through floorplan, power
grid and timing-driven placement in 6 minutes on 4 threads (synthesis 37 s,
placement 293 s). Flip-flops were swapped for SDFH scan flip-flops by the
flow's own database script; chains are not stitched yet.

The core was sized from the synthesized area as placed area x 1.025 / 0.54
(specification 9.1), 81.216 um by 187.92 um. The placer's report:

::

    [INFO GPL-0041] Total routing overflow: 9.2713
    [INFO GPL-0042] Number of overflowed tiles: 61 (0.13%)
    Design area 7977 um^2 52% utilization.

The worst setup path is the add-compare-select compare of engine 5, from the
branch-metric register to the compare register (805.8 ps arrival, 16 levels,
+135.6 ps slack). The path-metric loop itself is next at +143 ps. Hold is
-10.1 ps at the input-port flip-flops with ideal clocks, which the clock tree
stage must repair.

==========================  ==========
Figure                      Value
==========================  ==========
Setup WNS, func, SS         +135.6 ps
Setup TNS                   0
Hold, ideal clocks          -10.1 ps
Utilization                 52.3%
SLVT share                  0%
==========================  ==========

The placement is shown in ``chan_4_place.png``. The four sample SRAMs sit in a
row at the south edge; the feed logic (teal) gathers above and between them,
and the engines fill the rest of the core.

Unchecked: clock tree, routing, shift-mode setup with a built tree, the fast
corner, and the routed utilization that the 54% target applies to.
