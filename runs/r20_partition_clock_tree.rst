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
power on the workload. Unless section 4 says otherwise, every figure is
from the clock tree stage (``5_cts.odb``) with placement parasitics. The
clock figures come from
``scripts/clock_check.tcl`` (func mode) on a netlist and SPEF written from
that database. Power was taken with ``report_power`` at SS on the same
database, with OpenSTA's default activity, because the workload's activity
exists only for the final netlist at sign-off. Those power figures serve
only to compare the runs.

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

Scan inputs make up 2,614 of the 3,617 endpoints. The chains were stitched
at placement in order of location, before the tree existed, so that most
shift paths cross from one leaf or one local gate to another. The 240 port
endpoints are the SRAM write registers beside the ``sw_`` pins, whose input
budget counts from the mean clock arrival.

2 Changes
=========

The partition flow was changed as follows (``flow/cts_chan.tcl``,
``flow/clock_chan.tcl``):

* Sink clusters of 32 in place of 24, at the same 40 um diameter. A leaf
  whose sinks and driver span more than 40 um (half perimeter) is then split
  in two, the second half on a driver of the same size (31 leaves in T7).
* The chains are stitched after the tree, leaf by leaf
  (``flow/scan_order.tcl``, as at the top).
* Each SRAM hangs on a BUFx12 of its own beside its pins. The level on the
  branch of the nearest free leaf is picked from the measured arrival, so
  that the SRAM meets the free registers' mean latency.
* Each local gate is taken off the macro tree and hung through a BUFx4 of
  its own, placed beside the driver of a net on the branch of its nearest
  free leaf. The net is the latest one on which the gate's registers are not
  later than the free registers' mean, and BUFx2 delay buffers in front of
  the gate's clock pin make up the rest (``5_cts.gates.rpt``).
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
figures of the design review's run. T3 to T7 are the new flow on the
resized placement, in the order in which they were run:

* T3 hung each gate's clock pin straight on a tree net and each SRAM on a
  BUFx4 beside its pins.
* T4 hung the gates and the SRAM BUFx4s through buffers beside the tree
  net's driver.
* T5 kept the tree builder's own trees for the local gates and hung each
  SRAM on a BUFx12 beside its pins three levels above the nearest leaf
  (``attach_macro_clocks`` of ``flow/clock.tcl``).
* T6 is T4 with the wide leaves split and BUFx12 for the SRAMs.
* T7 is T6 with the SRAM buffers beside the SRAMs, and it is the committed
  flow (``make chan-cts`` at 74faf77).

=======================  =========  =========  =========  =========  =========  =========
Figure                   Gated      T3         T4         T5         T6         T7
                         base
=======================  =========  =========  =========  =========  =========  =========
Insertion, SS (ps)       341.2      403.9      361.6      349.6      348.6      348.5
Skew, SS (ps)            38.8       90.3       53.9       76.3       40.3       40.3
Clock-pin slew, TT (ps)  61.2       83.2       217.4      71.1       86.5       53.7
Hold endpoints           3,617      1,825      1,586      1,055      1,510      1,506
Hold buffers             6,463 L    4,178 R    3,305 R    2,435 R    2,829 R    2,911 R
Clock buffers            546        537        575        511        607        607
Area (um^2)              7,957      7,770      7,711      7,644      7,683      7,689
Clock power (mW)         2.558      2.352      2.563      2.413      2.643      2.640
=======================  =========  =========  =========  =========  =========  =========

The limits are 350 ps of insertion, 80 ps of skew and 60 ps of clock-pin
slew at TT. Hold endpoints are those under the 10 ps margin at FF before
repair, hold buffers are LVT (L) or RVT (R), and the area is that of cells,
taps and SRAMs. The clock power is ``report_power``'s clock group at SS
with the default activity, so it counts every gated net as running, and
the gated base sits in the wider outline. The total power at that activity
lies between 97.1 and 102.0 mW in every run and follows the combinational
cells, so it is not given.

In T3 the scan endpoints fell from 2,614 to 344. The insertion and skew got
worse, for a cause that the paths show. The gates and SRAMs hung on the
third level, whose nets then ran tens of microns to them. One such stage
(``clkbuf_3_2_0_core_clk_regs``) took 57 ps at FF against 25 ps for its
neighbours, and every register below it came late:

::

  46.1  152.0 ^ clkbuf_3_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
  57.1  177.0 ^ clkbuf_3_2_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
  13.7  242.4 ^ u_store.g_sram[0].u_sram.wr_addr[0]_reg/CLK (SDFHx1_ASAP7_75t_L)

A buffer of its own beside the driver keeps that wire off the tree net. In
T4 the gated registers land at 290 to 320 ps against the free registers'
mean of 305.1 ps at SS, but a BUFx4 driving two SRAM pins over that wire
gave the SRAMs 359.8 ps and 217.4 ps of slew. T5 had the fewest hold
buffers, and its skew and TT slew (at ``g_engine[7].u_engine.shadow_block``,
behind a local gate) show the unbalanced gated trees of LG2 again. The
leaf split of T6 took that slew from 76 ps to 58 ps. A BUFx12 beside the
driver still gave the SRAM pins 86.5 ps, and beside the SRAM (T7) it meets
the limit.

The hold endpoints of T7 before repair, grouped as in section 1, are given
in the table below.

==========================  =========  ==========  =========  =========
Launch to capture           Endpoints  Worst ps    Launch ps  Capture ps
==========================  =========  ==========  =========  =========
free to free                2          +9.5        182.0      188.2
free to free, scan input    6          +4.0        182.8      187.5
free to gated               83         -2.3        184.5      186.8
free to gated, scan input   24         -10.4       185.2      185.3
free to SRAM                228        -23.8       186.9      191.7
gated to free               6          +7.8        177.5      187.4
gated to free, scan input   73         -12.4       181.7      185.2
gated to gated              601        -4.4        180.7      180.8
gated to gated, scan input  243        -15.8       183.3      184.7
port to free                232        -70.6       n/a        187.0
port to free, scan input    3          -71.7       n/a        188.1
port to gated, scan input   5          -58.1       n/a        186.5
total                       1,506
==========================  =========  ==========  =========  =========

Against the gated base, the change removes 2,111 endpoints: the scan inputs
fall from 2,614 to 354, and gated against free from 335 to 89. Gated to
gated grows from 202 to 601. Each gate is matched to the free mean on its
own, in steps of one delay buffer, so that two gates whose registers feed
each other (such as ``active`` and ``shadow``) can differ by up to 30 ps,
where the tree builder's macro tree had kept them level. The 240 port
endpoints and the 228 SRAM write inputs are unchanged by the tree and take
about half of the 2,911 hold buffers. The goal of about 1,400 hold buffers
was therefore not reached.

The database of T7 was taken on through ``make chan-groute`` and ``make
chan-route`` (eight threads), although the hold buffers were twice the
goal. The tree met its limits and setup was met, so the routed power was
the way to see what the hold buffers cost. Global route had no overflow
(30.1% of the M2 to M6 capacity), added 128 hold buffers (124 endpoints)
and left the figures in the table below.

==================================  ==========================
Figure                              Global route (5_groute)
==================================  ==========================
Overflow                            0
Setup, worst at SS and FF           +16.6 ps
Hold, worst at SS and FF            +10.0 ps
Hold buffers                        2,911 after the tree, 128 after global route, all RVT
Cell, tap and SRAM area             7,698 um^2 (54.8% of the core)
Threshold voltage                   3,039 RVT cells (7.0%), 1 SLVT
==================================  ==========================

The detailed route's first pass left 9,666 violations::

  [INFO DRT-0199]   Number of violations = 9666.

The later passes went to 943, 502, 15, 5 and 0 violations, and the routed
database was written (``5_route.odb``, 45 minutes on a loaded machine).
Filler placement then stopped, since the flow's fill list held no filler of
the RVT implant:

::

  [ERROR DPL-0050] No fillers found for RVTN.

The RVT fillers were added to the list. A fill of ``5_route.odb`` with
them, in a session outside the flow, placed 58,835 fillers and passed
``check_placement`` and the supply check. The list is read by every stage,
so ``make`` rebuilds the partition from synthesis.

5 Not run
=========

No ``6_final.odb`` of the gated partition was made by the flow, and
``chan-final``, ``signoff run signoff/mlse_chan.toml`` and
``scripts/power_breakdown.py`` were not run. The sign-off power of release
1.2, against the goal of 27.92 mW, and the FF hold at sign-off, which must
stay at +6.1 ps or more with the 10 ps margin, are therefore not known. The
hold margin was not changed.

The leaf split at 40 um counts the driver's distance, as planned, but only
for the leaves of the tree as built. The trial of the old outline with the
first version of the new flow stopped in hold repair with RSZ-0022, since
that placement had been written without the RVT views. A run before it
stopped in ``buffer_ports`` with EST-0104 (inconsistent parasitics state),
because the chains were stitched after the first ``estimate_parasitics``.
They are now stitched before it.
