.. ============================================================================
.. r23_release_1.2.rst
.. Release 1.2 built from the sources and signed off
.. ============================================================================

=======================================
R23 Release 1.2 Build from the Sources
=======================================

R23 builds both levels from the sources with ``make signoff`` at the
release 1.2 flow: the partition's local clock gates, its resized outline
and clock tree (R20), the top's flow on calibrated partition views with the
derived boundary hold margin (R21) and the recovery stage at both levels
(R22). The RTL carries the swap request fix of the timebase (a strobe while
a swap is pending or outstanding makes no request of its own, specification
8.4), which the testbench's ``late_strobes`` test shows, failing on the
timebase before it. Release 1.1 is an ECO on the release 1.0 top, and a
second ECO would have had to carry both changes through a routed top that
predates the release 1.2 flow, so release 1.2 is a new layout of both
levels. The run started in an empty build folder at commit 884c5a5. It was
stopped three times and continued, with every stage whose inputs had not
changed kept by its content stamp: in the partition's recovery stage
(section 1, continued at 66b1a89), after the top's drive stage (section 3,
0f526c5), and after the first top sign-off (section 3, 947c136).

1 Partition hold after routing
==============================

The routed partition read -2.9 ps of hold in the recovery stage's own
session, before any swap::

  func before: worst setup 37.9 ps, worst hold -2.9 ps, 0 endpoints under the setup margin, 87 under the hold margin, 0 slew or capacitance violators

A session of FF alone on the written netlist and parasitics, with the
constraints' derates, gave the same two misses, both scan-in pins of engine
5's read store::

  u_feed.g_engine[5].g_entry[2].stored[47]_reg/SI (SDFHx1_ASAP7_75t_L)  209.41  206.51   -2.91 (VIOLATED)
  u_feed.g_engine[5].g_entry[2].stored[10]_reg/SI (SDFHx1_ASAP7_75t_L)  206.89  205.87   -1.02 (VIOLATED)

The worst path is launched by ``g_entry[0].stored[9]`` at a clock arrival
of 163.7 ps and captured at 204.4 ps, through one RVT hold buffer. The two
words sit behind different local gates of the read store (R20), and the
chain crosses from one to the other there. The clock tree stage repairs
hold with estimated wires, and which routed wires cost the 2.9 ps was not
measured.

The routed level takes no new buffer, since a buffer would need its nets
routed again. The recovery stage therefore first gives the launching
flip-flop of each endpoint under the 10 ps hold margin its RVT twin, with
the same footprint. In a trial on the routed partition the nine launching
flip-flops of the endpoints under 6.5 ps gained 7.7 ps each, and the worst
endpoint went from -2.91 to +4.76 ps. Swapped flip-flops load their clock
net less, and in the first run of the stage one such swap thinned the hold
of ``g_engine[5].u_engine.out_data[21]_reg/D``, whose path holds no swapped
cell, and the stage stopped. A failing path with no swap on or beside it now
takes back the swapped flip-flops on the clock nets of its registers. The
second run gave::

  hold: 84 launching flip-flops tried, 21 taken back, worst setup 37.9 ps, worst hold 4.8 ps, 24 endpoints under the hold margin
  band 250.0 ps: 23411 tried,    11 taken back, worst setup 37.9 ps, worst hold 4.8 ps
  band 150.0 ps:  8399 tried,   409 taken back, worst setup 10.2 ps, worst hold 4.8 ps
  shift check 0: 0 endpoints or pins new or thinner under a limit
  31683 cells swapped, 528 taken back
  func after: worst setup 10.2 ps (37.9 before), worst hold 4.8 ps (-2.9 before)

The same change fixed how the stage names instances. The database escapes
the brackets of a name and the timer does not, so a swapped cell with a
bracket in its name could not be found on a failing path. Names are now
kept in the timer's form.

2 Partition sign-off
====================

``signoff run signoff/mlse_chan.toml -j 6 --record`` at 5517f83 gave
SIGNOFF PASS with 28 checks passed. The first sign-off in the graph failed
only its goals check, which asked for the met power row in
``signoff/pending`` to be removed, and its record check, whose figures were
release 1.1's. The worst slacks are given in the table below, in ps.

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +10.2    +25.2
func   TT      +139.0   +15.6
func   FF      +203.3   +4.8
shift  SS      +6351.6  +25.2
shift  TT      +6469.0  +15.6
shift  FF      +6533.3  +4.8
=====  ======  =======  ======

The hold at FF is the mended scan-in path of section 1. It is 1.3 ps
thinner than release 1.1's +6.1 ps.

The partition's own checks in the same graph passed: the clock check in
both modes at every corner (insertion 331.2 ps against 350 ps, skew
42.3 ps, 7,000 of 7,000 sinks behind at most one local gate), the scan
shift through the eight chains (6,992 flip-flops), the gate enables, the
Liberty views at SS and FF with ideal and weak inputs, and the hand-off SDC
check of both modes. Every bad twin was rejected.

The table below compares the partition with release 1.1's, from the power
check of each sign-off run at the sustained workload (SS, 1.2 mW for each
register file), broken down by ``scripts/power_breakdown.py``
(``runs/excerpts/r23_chan_power_breakdown.txt`` and
``r19_chan_power_breakdown.txt``).

=====================  ==============  ==============  ===========  ===========
Group                  Cells, 1.1      Cells, 1.2      mW, 1.1      mW, 1.2
=====================  ==============  ==============  ===========  ===========
clock network          339             656             1.734        1.177
flip-flops             7,008           6,992           5.342        3.748
combinational logic    37,742          30,792          4.300        3.269
repair buffers         1,714           1,340           0.853        0.645
hold buffers           2,686           3,039           0.387        0.296
SRAMs                  4               4               16.776       16.775
total                  49,813          43,143          29.393       25.910
=====================  ==============  ==============  ===========  ===========

The clock network now counts the 49 local clock gates and the leaf buffers
of the new tree. Of the 43,143 cells, 34,722 are RVT, 8,416 LVT and one
SLVT. The die is 14,616 um^2 (15,848 before) and the placed utilization
55%. By unit, the engines' add-compare-select logic draws 3.957 mW (4.580
before), the rest of the engines 2.342 mW (3.064), the branch units
0.049 mW (0.942, now behind the shadow and active gates), the packers
0.348 mW (0.385) and the read store 0.397 mW (0.949, its words behind their
gates).

3 Top slew and clock branch after the second route
==================================================

After the second route, ``eco_drive.tcl`` gave five drivers their SLVT
twins and left two pins over the 320 ps limit at SS::

  5 drivers swapped to SLVT
  2 pins over their slew limit after the swaps
    over: place7044/A
    over: wire7378/A

Both nets run from repeaters in the channel east of the fourth partition to
repeaters in the channel west of it, over the partition, so a repeater half
way found no site: the first version of ``flow/eco_slew.tcl`` put one
there, and legalization failed (DPL-0036). ``repair_design`` with no margin
on the extracted parasitics changed nothing on these nets. Each net is now
routed again alone, with every other wire held
(``flow/eco_patch_route.tcl``), and the router's rule check over the routed
window must find no marker that the start database lacks. Alone they read
314.2 and 300.1 ps at SS (331.3 and 322.0 before).

The first sign-off of this run (section 4) showed two more faults.

* Setup at SS of -152.9 ps at ``u_ch3/sw_we[0]``, from
  ``u_gate_ch0.enable_reg`` through ``_28073_``, a NOR2x1 that recovery had
  made RVT and that drives 30.8 fF into the partition pin with 483 ps of
  slew. The recovery stage had read the partitions' models as written, on
  which it saw +10.1 ps. It now reads the calibrated views, as every other
  top stage and the sign-off do. On the rebuilt top a session of SS alone
  with the sign-off's constraints reads +10.11 ps.
* The own clock check failed at SS: insertion 600.4 ps (limit 590) and
  block skew 156.0 ps (limit 100). The second partition's clock pin
  arrived at 227.2 ps, against 159.1 to 184.0 ps at the others, because
  ``eco.tcl``'s trim had left an HB1xp67 at the end of its delay stages,
  driving 76 um of wire to the branch buffer (306.2 ps of slew at SS).
  ``eco_slew.tcl`` now routes again every clock net whose pins see more
  than 150 ps at SS, and a delay cell driving one takes a BUFx4, as the
  other branches have. The branch input then read 52.3 ps and the
  partition's clock pin 147.3 ps. A second clock net,
  ``clkbranch_dist_0_0_net`` (181.6 ps), was routed again with it.

The held route took four minutes at eight threads for five nets, one
round, with no new marker. The router's rule check of the start database
peaked at 27.6 GB.

The recovery stage on the top then gave::

  func before: worst setup 23.5 ps, worst hold -3.4 ps, 0 endpoints under the setup margin, 24 under the hold margin, 0 slew or capacitance violators
  hold: 16 launching flip-flops tried, 0 taken back, worst setup 23.5 ps, worst hold 4.5 ps, 7 endpoints under the hold margin
  shift check 0: 0 endpoints or pins new or thinner under a limit
  20542 cells swapped, 996 taken back
  func after: worst setup 10.1 ps (23.5 before), worst hold 4.5 ps (-3.4 before)

4 Top sign-off and own checks
=============================

The first top sign-off (on the database of section 3 before its last two
fixes) failed on setup at SS only, by -152.9 ps. After the fixes,
``signoff run signoff/amakihi_top.toml -j 8 --record`` at 947c136 gave
SIGNOFF PASS with 29 checks passed, with the partition's run of section 2.
The worst slacks are given in the table below, in ps.

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +10.1    +24.2
func   TT      +146.6   +14.6
func   FF      +223.2   +4.5
shift  SS      +6115.4  +24.2
shift  TT      +6281.1  +14.6
shift  FF      +6357.9  +4.5
=====  ======  =======  ======

The hold at FF is 1.1 ps thicker than release 1.1's +3.4 ps. Static IR
drop is 0.51% on VDD and 0.50% on VSS, DRC and the router report 0
violations, the bench passes 12 of 12 runs, coverage is 99.2% of lines and
98.7% of branches, and mutants 29 of 30 and 17 of 20 (3 and 2 proved
equivalent).

The power at the sustained workload is given in the table below, from the
sign-off's power check broken down by ``scripts/power_breakdown.py``
(``runs/excerpts/r23_top_power_breakdown.txt``, each partition counted at
its own run's 25.91 mW). Release 1.1's top was not broken down at the
workload's activity, so only its totals are given.

=====================  ===========  ===========
Group                  mW, 1.1      mW, 1.2
=====================  ===========  ===========
four partitions        117.57       103.64
ten SRAMs              42.08        42.08
rest of the top        11.19        9.03
total                  170.84       154.76
=====================  ===========  ===========

The rest of the top in release 1.2 is 2.41 mW of clock network (624
cells), 4.34 mW of flip-flops (5,285), 0.97 mW of logic (18,001 cells),
1.23 mW of repair buffers (3,661) and 0.08 mW of hold buffers (1,741). Of
the top's 29,346 cells, 22,241 are RVT, 7,005 LVT and 86 SLVT. Both power
goals of release 1.2 are met: 154.76 mW against 162.3 at the top and
25.91 mW against 27.92 in the partition.

The top's own checks gave:

* scan shift through 40 chains and 33,245 flip-flops, gate enables in both
  modes (func setup +235.0 ps at SS, hold +281.1 ps at FF), idle power
  2.53% (2.228 of 88.155 mW), SLVT 0.04% of 201,888 cells, utilization
  54.82%, channels 10.776 to 10.824 um, clocks at TT and FF and in shift
  mode at every corner, and flat timing at SS in both modes: PASS;
* the clock check at SS in func mode: FAIL on block skew, 115.3 ps against
  100 ps, with insertion 536.3 ps (limit 590). The earliest sinks are in
  the second partition (421.0 ps), whose branch section 3 moved 80 ps
  earlier, and the latest are the clocks of reorder SRAMs 6 and 7
  (536.3 ps, 26 ps after the next sink);
* flat timing at FF: FAIL on hold, -5.9 ps on 5 endpoints in both modes
  (TNS -14.7 ps), from ``u_ch1/dr_data[22]_reg`` into
  ``g_north_pipe[1].u_return_pipe.data_out[29]_reg`` and its neighbours.
  The second partition's clock now arrives 80 ps earlier than when
  ``eco.tcl`` repaired the boundary hold. The sign-off's slack check, timed
  by the calibrated views, passes these paths.

The Liberty check of the top's calibrated views passed at SS and FF (every
difference 0.0 ps at the ideal point, -2.5 to +2.8 ps at the weak point,
tolerance 5 ps), the hand-off SDC check passed on both levels in both modes
(largest difference 0.0000 ps), and ``make handoff-views`` wrote the 36
files of the hand-off with their manifest. Every bad twin rejected its
input. Both misses are listed in
``signoff/pending``. The earlier version of section 3, with the branch
routed again but its HB1xp67 kept, gave the second partition's clock pin
at 227.2 ps, and the first layout gave insertion 600.4 ps and block skew
156.0 ps, so the BUFx4 is the second of the attempts on this branch. The
next is to choose the branch's last stage by the arrival it gives and to
bring the clocks of reorder SRAMs 6 and 7 back to the others.

5 Not run
=========

No clean-checkout ``make signoff`` of 947c136 has been run. The partition's
sign-off in the run's own graph was stopped before it started, so that it
would not empty its folder while the top's sign-off read it; the run of
section 2 stands for it, on the same partition database (sha256
``3b2bb3f8...``, written again byte for byte by the recovery stage at
947c136). The top's own checks and the hand-off ran by their own targets
after the top's sign-off, not in the graph of ``make signoff``.
