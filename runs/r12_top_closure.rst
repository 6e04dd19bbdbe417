.. ============================================================================
.. r12_top_closure.rst
.. Top rebuilt with the planned distribution, new grid and the fixed RTL
.. ============================================================================

===============================
R12 Top Closure Run
===============================

The top was rebuilt from synthesis on the partition of R08's flow with the
64-cycle wait (SIGNOFF PASS, recorded at 4ba6a91) and the RTL of the
function fixes (``make TOP=... top-final``, 8 threads). Three builds were
made, one after another as the fixes came in:

=========  ===================================================  ==========================
Build      Content                                              Result
=========  ===================================================  ==========================
trial      statistics RTL before its last change                setup -145.7 ps at global
                                                                route (histogram read)
second     final RTL, read registers fixed before placement     1 M4 spacing violation at
           with their own gates                                 the histogram banks
final      second, with the banks 2.16 um apart (floorplan      0 violations, judged
           commit 8fff877)                                      below
=========  ===================================================  ==========================

1 Clock distribution
====================

The arrivals at SS, in ps, after the tree (placement wires), after global
route and routed (extracted, flat, ``make check-clocks``) are given in the
table below for the final build.

==================  =====  ======================  ======================  =========================
Group               Pins   After the tree          After global route      Routed, flat
==================  =====  ======================  ======================  =========================
DIST                2,688  396.4 / 419.3 / 432.6   412.7 / 439.8 / 457.7   from 383.5 (sw_data)
STAT                1,898  383.0 / 419.5 / 435.3   406.4 / 443.3 / 462.7
cfg_clk             549    438.9 / 444.9 / 449.6   446.0 / 454.6 / 460.3   459.1 / 465.3 / 480.2
tb_clk              155    424.5 / 427.2 / 430.6   429.9 / 433.8 / 438.1   443.8 / 449.8 / 455.7
Partition means     4      419.4 to 442.1          424.9 to 445.8          to 495.7 (CH2 SRAMs)
Core, every sink    32658                                                  383.5 / 448.7 / 495.7
==================  =====  ======================  ======================  =========================

The routed core insertion is 495.7 ps (limit 590 ps, R09 701.4 ps), the
six gate arrivals lie within 0.9 ps, every one of the 32,658 core sinks is
behind exactly one gate, each partition holds 28.9 ps, and the block skew is
112.2 ps against 100 ps (R09 304.8 ps). The early end is one DIST cluster of
``sw_data`` registers at 383.5 ps, which routing moved about 40 ps earlier
than its match on placement wires. The clusters are matched only after the
tree, and a second match on global-route wires is the next step. The
port-register skew of the sign-off is met. Four ``cfg_clk`` pins read 65.0
ps of slew at TT against 60 ps.

2 Repair on the routed database
===============================

The first trial of ``flow/eco.tcl`` timed the routed database with no wire
load, because extracted values reach the timer only through a SPEF, and
found 1,220 false hold misses. With the SPEF read back it found 296 hold
endpoints on the second build and inserted 403 buffers. The router then
stopped on nets whose old wires no longer matched their pins (``checkConnectivity
break``), so the stage now removes every signal and clock wire before it
routes again. The routed result had one violation in the router's own count,
but the sign-off found corner-spacing violations on M2 to M6 in the north
band (184, 1,585, 440, 59 and 1) and two wires missing from the GDS. The
final build was therefore judged without the repair on the routed database:
its route stage output, with fill and the trunk net renamed apart from its
buffer (below). Why the second route breaks the corner rules is not found.

The trunk buffer and its net both came out as ``clk_trunk7130``, which the
sign-off's netlist reader rejects (R12 second build: the IR check and the
parasitics check failed on it). The tree stage now names the net apart, and
the ECO stage renames any net that shares a cell's name. The final build's
net was renamed with that code before its fill.

3 Sign-off
==========

``signoff run signoff/amakihi_top.toml --record`` on the final build gave:

::

    SIGNOFF OPEN amakihi_top (not signed off): 26 passed; open: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
    record

DRC, LVS, IR, routing, the grid, equivalence, crossings, the bench on the
netlists, gate-level simulation, mutants, levels and the die-area goal pass.
The power on the nominal workload is 170.6 mW and the worst setup slack
+21.1 ps. The check lines are in ``excerpts/amakihi_top_signoff.txt`` and
the figures in ``signoff.csv``. The flat timing (``make check-flat``) reads
hold -1.7 ps at SS and -8.3 ps at FF in func mode.

================================  ============================================
Figure                            Final build
================================  ============================================
Routing                           0 violations (R09: 1)
Static IR drop                    VDD 0.58% at u_ch3, VSS 0.57% at u_ch0,
                                  limit 1% (R09: VSS 9.30%, VDD 1.64%)
Port-register skew at SS          36.1 ps, limit 50 ps (R09: 164 ps)
Setup                             met in both modes at every corner
Hold, func                        1 to 6 endpoints by at most 8.3 ps
Hold, shift                       7 to 14 endpoints by at most 82.2 ps, reset
                                  pins to their synchronizers
Slew at SS                        34 pins over 320 ps, worst 380 ps
Clock-pin slew at TT              65.0 ps at four cfg_clk pins (limit 60)
================================  ============================================

The hold misses in shift come from the reset pins and the synchronizer
stages, which shift times on one scan clock, and which the repair in func
mode never sees. Repairing hold in both modes, and on global-route wires
with margin for the route, is the next step.
