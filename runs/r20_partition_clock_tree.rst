.. ============================================================================
.. r20_partition_clock_tree.rst
.. Partition clock tree and hold repair with local gates
.. ============================================================================

====================================
R20 Partition Clock Tree
====================================

R20 rebuilds the partition's clock tree and hold repair for the gated RTL of
release 1.2 (49 local gates, 3,360 flip-flops behind them). The aim is the
tree of release 1.1 in latency and skew, and fewer hold buffers, which draw
power on the workload. Every figure below is from the clock tree stage
(``5_cts.odb``) with placement parasitics. The clock figures come from
``scripts/clock_check.tcl`` (func mode) on a netlist and SPEF written from
that database. Power was taken with ``report_power`` at SS on the same
database, with OpenSTA's default activity, because the workload's activity
exists only for the final netlist at sign-off. Those power figures serve
only to compare the runs. Global route, detailed route and sign-off were not
run (section 4).

1 Cause
=======

With the flow of release 1.1, the tree builder takes the 49 local gates'
clock pins as macro sinks, builds them a tree of their own and then a tree
below each gate (design review, section 2, LG2). The gated and free
registers end up skewed against each other. Hold endpoints under the 10 ps
margin before repair, at FF, grouped by the branch of the launching and the
capturing register, are given in the table below (run *gated base*, the
flow of 9fffcf4 on the placement of the gated RTL in the old outline). The
launch latency was not recorded in that run.

==========================  =========  ==========  ==================
Launch to capture           Endpoints  Worst ps    Capture latency ps
==========================  =========  ==========  ==================
free to free                1          +9.7        192.4
free to free, scan input    162        -9.2        187.6
free to gated               309        -19.4       187.6
free to gated, scan input   402        -31.1       185.5
free to SRAM                233        -29.0       195.2
gated to free               26         -0.7        186.3
gated to free, scan input   511        -29.9       187.2
gated to gated              202        +1.6        186.9
gated to gated, scan input  1,531      -19.2       185.0
port to free                232        -71.7       187.8
port to free, scan input    5          -67.9       187.2
port to gated, scan input   3          -47.5       183.0
total                       3,617
==========================  =========  ==========  ==================

Scan inputs make up 2,611 of the 3,617 endpoints. The chains were stitched
at placement in order of location, before the tree existed, so that most
shift paths cross from one leaf or one local gate to another. The 240 port
endpoints are the SRAM write registers beside the ``sw_`` pins, whose input
budget counts from the mean clock arrival.

2 Changes
=========

The partition flow was changed as follows (``flow/cts_chan.tcl``,
``flow/clock_chan.tcl``):

* Sink clusters of 32 in place of 24, at the same 40 um diameter.
* The chains are stitched after the tree, leaf by leaf
  (``flow/scan_order.tcl``, as at the top).
* Each SRAM clock pin hangs on a BUFx4 of its own on the free register
  tree. The level is picked from the measured arrival, so that the SRAM
  meets the free registers' mean latency.
* Each local gate is taken off the macro tree and hung through a buffer of
  its own on the branch of its nearest free leaf, at the latest net on
  which its registers are not later than the free registers' mean, and
  delay buffers in front of its clock pin make up the rest
  (``5_cts.gates.rpt``).
* Hold buffers are BUFx2 RVT. The resizer prunes buffers of a Vt that the
  design hardly uses and then stops with RSZ-0022 (no buffers found), so
  pruning is switched off for the hold step only.
* The partition die is 76.896 um by 190.08 um (section 3).

3 Utilization
=============

The gated RTL placed 7,362 um^2 of cells, taps and SRAMs in the release 1.1
core of 15,262 um^2, which is 48.2%. That is at the bottom of the placement
band of the floorplan check (48% to 54%) and would route below the 52.68%
to 55.32% band of ``check-utilization``. The core was resized by the rule
of the specification, section 9.1, to 74.736 um by 187.92 um (die
76.896 um by 190.08 um), with the height kept so that the top's rows still
fit. The placement on it gives 7,349 um^2, 52.33%. Note that the
configuration comment in ``signoff/mlse_chan.limits.toml`` still names the
old outline. Its die-area goal (15,900 um^2 at most) holds.

4 Results
=========

The runs are compared in the table below. *Gated base* is the flow of
9fffcf4 on the gated RTL in the old outline, and it gives exactly the
figures of the design review's run. *T3* and *T4* are the new flow on the
resized placement. T3 hung each gate's clock pin straight on the tree net.
T4 hangs it through its own buffer placed beside the net's driver, and the
SRAM buffers likewise. T5 keeps the tree builder's own trees for the local
gates and hangs each SRAM on a BUFx12 beside its pins three levels above
the nearest leaf (``attach_macro_clocks`` of ``flow/clock.tcl``), with the
clusters, chains and RVT hold buffers of the new flow. The total power
differs mostly in the combinational cells at the default activity, and the
gated base sits in the wider outline, so only the clock group compares.

==================================  ==========  ==========  ==========  ==========
Figure                              Gated base  T3          T4          T5
==================================  ==========  ==========  ==========  ==========
Insertion, SS (limit 350 ps)        341.2 ps    403.9 ps    361.6 ps    349.6 ps
Skew in the partition, SS           38.8 ps     90.3 ps     53.9 ps     76.3 ps
Clock-pin slew, TT (limit 60 ps)    61.2 ps     83.2 ps     217.4 ps    71.1 ps
Hold endpoints before repair        3,617       1,825       1,586       1,055
Hold buffers after repair           6,463 LVT   4,178 RVT   3,305 RVT   2,435 RVT
Clock buffers                       546         537         575         511
Cell, tap and SRAM area             7,957 um^2  7,770 um^2  7,711 um^2  7,644 um^2
Clock group power, default activity 2.558 mW    2.352 mW    2.563 mW    2.413 mW
Total power, default activity       97.11 mW    102.0 mW    101.9 mW    101.7 mW
==================================  ==========  ==========  ==========  ==========

In T3 the scan endpoints fell from 2,611 to 336, and gated against free
from 335 to 354 (``5_cts.hold_endpoints.rpt``). The insertion and skew got
worse, for a cause that the paths show. The gates and SRAMs hang on the
third level, whose nets then run tens of microns to them. One such stage
(``clkbuf_3_2_0_core_clk_regs``) takes 57 ps at FF against 25 ps for its
neighbours, and every register below it is late:

::

  46.1  152.0 ^ clkbuf_3_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
  57.1  177.0 ^ clkbuf_3_2_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
  13.7  242.4 ^ u_store.g_sram[0].u_sram.wr_addr[0]_reg/CLK (SDFHx1_ASAP7_75t_L)

The SRAM write registers under that stage come 49 ps after the register
that the port budget counts from, so the 232 port endpoints reach -110.9 ps
and take about nine hold buffers each, about half of T3's 4,178. The worst
TT clock-pin slew is at an SRAM clock pin (83.2 ps), where a BUFx4 drives
two SRAM pins over a long wire.

In T4 the gated registers land at 290 to 320 ps against the free
registers' mean of 305.1 ps at SS (``5_cts.gates.rpt``), the skew falls to
53.9 ps and gated against free falls to 133 endpoints. The SRAM buffers now
drive the long wire themselves. A BUFx4 is too weak for two SRAM clock pins
over it, so the SRAMs come last (359.8 ps), the insertion fails by 11.6 ps,
the TT slew at ``u_store.g_sram[0].u_sram.u_macro/wclk`` is 217.4 ps, and
free to SRAM grows to 234 endpoints at -64.0 ps. The port endpoints are
still the largest group (240, down to -81.6 ps).

T5 has the fewest hold buffers (2,435) and meets insertion, with no room
(349.6 ps). Its skew (76.3 ps) and TT slew (71.1 ps at
``g_engine[7].u_engine.shadow_block[1]_reg/CLK``, a gated register) show
the unbalanced gated trees of LG2 again. The committed flow is that of T4.
The next step is a BUFx12 for each SRAM, placed beside the SRAM as in T5 but
on the level that T4 picks, and leaves of the gated trees split at 40 um
with the driver's distance counted.

5 Not run
=========

No gated partition was routed in R20. Global route, detailed route,
``chan-final``, ``signoff run signoff/mlse_chan.toml`` and
``scripts/power_breakdown.py`` were not run, because no tree met the
targets for routing (insertion at most 350 ps with room, skew well inside
80 ps, TT clock-pin slew at most 60 ps, about 1,400 hold buffers). The
sign-off power of release 1.2 and the FF hold at sign-off are therefore
not known. The leaf splitting at 40 um with the driver's distance counted
was not tried. The trial of the old outline with the first version of the
new flow (before the buffers beside the drivers) stopped in hold repair
with RSZ-0022, since that placement had been written without the RVT
views. A run before it stopped in ``buffer_ports`` with EST-0104
(inconsistent parasitics state), because the chains were stitched after the
first ``estimate_parasitics``. They are now stitched before it.
