.. ============================================================================
.. r06_top_global_route.rst
.. Trial global route of the placed top
.. ============================================================================

=============================
R06 Top Trial Global Route
=============================

The placed top of R03 was globally routed (``make top-groute``, layers M2 to
M7, adjustment 0.5 on M2 and M3 and 0.3 above) to test the band heights of
specification 9.2, which the design review's DR8 asks for. The router
reported no overflow on any layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1175842        158755           13.50%             0 /  0 /  0
    M6              845378         71997            8.52%             0 /  0 /  0
    M7              850289         18563            2.18%             0 /  0 /  0
    Total          6069449        630155           10.38%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 412154 um

Timing with global-route parasitics is much worse than the placement estimate
of R03, as the table below shows.

==========================  ============  =============
Figure                      Placement     Global route
==========================  ============  =============
core_clk WNS                +19.8 ps      -451.1 ps
core_clk TNS                0             -16,454 ps
==========================  ============  =============

The worst paths start at ``u_statistics.clear_held`` and end in the flush
queue (``u_statistics.u_flush.fill``). Weak placement buffers drive about
45 fF each (253 ps on one BUFx2), because the statistics logic is spread
along the east strip between the histogram banks at its south end and the
north band. A trial repair with global-route parasitics (repair_design, 245
buffers) brought WNS to -156.8 ps, but the incremental global route inside
repair_timing then stopped:

::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (397, 233) usage=65535 limit=3400

That repair is therefore not part of the stage. The next changes are a
region that keeps the statistics logic next to its two SRAMs, the clear fanout
registered once more inside the flush, and timing repair after global route
once the router error is understood.
