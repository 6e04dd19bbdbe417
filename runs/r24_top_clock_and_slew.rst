.. ============================================================================
.. r24_top_clock_and_slew.rst
.. The top's last ECO stage: clock branches and slew nets
.. ============================================================================

=============================================
R24 Top Clock Branches and Slew Nets Repaired
=============================================

R24 takes release 1.2's top from R23's drive stage (``6_drive.odb``, kept
by its content stamp, with the partition of R23) through a new version of
the slew stage (``flow/eco_slew.tcl``), its held route, recovery, the final
stage and the sign-off. R23's top gave SIGNOFF PASS, but two own checks
missed: block skew 115.3 ps at SS (limit 100 ps) and flat hold -5.9 ps at
FF. Both came from clock nets that the slew stage had changed. Every stage
before the slew stage, and the whole partition, are R23's.

1 Trials on R23's routed top
============================

Each trial replaced cells in a session of the timer on R23's written
netlists and parasitics (both levels flat, one corner a session, the
constraints of the own checks), so that every wire kept its extracted
values. The second partition's last delay stage and its branch buffer
gave the figures in the table below. The pin is the output of the branch
buffer, and the sink is the partition's earliest flip-flop clock pin.

=====================  ==========  ==========  =========  ===============
Stage, branch buffer   Pin SS ps   Pin FF ps   Sink SS    Flat hold FF ps
=====================  ==========  ==========  =========  ===============
BUFx4 L, BUFx12 L      144.8       85.2        421.0      -5.9
BUFx4 R, BUFx12 R      170.0       93.7        446.8      +1.7
BUFx2 L, BUFx12 R      170.0       92.3        447.0      +0.6
BUFx3 R, BUFx12 R      166.7       90.0        443.6      -1.6
BUFx2 R, BUFx12 L      170.3       91.1        446.9      -0.7
BUFx2 R, BUFx10 R      182.9       94.5        460.2      +2.5
BUFx2 R, BUFx12 R      186.3       96.6        463.5      +4.3
HB1xp67 L, BUFx12 L    226.3       117.3       502.5      +22.6
=====================  ==========  ==========  =========  ===============

The other partitions' pins were at 156.7, 181.6 and 170.8 ps at SS, and
``eco.tcl``'s trim had aimed at 185.1 ps. The pair BUFx2 RVT and BUFx12 RVT
comes nearest to that target, and it is the only buffer pair that also
gives the flat hold at FF more than 3 ps. The HB1xp67 reaches the hold,
but its partition's latest sinks come about 35 ps after every other sink
at SS, as in R23's first layout (skew 156.0 ps). The stage is placed anew
and its wires are routed again, so the figures hold only as far as the new
route matches R23's.

The branch of reorder SRAMs 0, 1, 6 and 7 (``clkbranch_dist_0_0``, a
BUFx8) drives 34 fF of wire, from 84 to 213 um in y. Its far end read
171 ps of slew at the buffers of SRAMs 6 and 7. A stronger buffer gained
little, as the table below shows (SS, ps, arrival and slew).

=============  ===============  ===============  ==============
Branch buffer  SRAM 7 clock     SRAM 7 buffer    dec_valid_reg
=============  ===============  ===============  ==============
BUFx8          536.3            452.6 / 171.4    510.4
BUFx12         529.1            446.5 / 160.0    503.3
BUFx16f        522.3            440.6 / 154.0    496.8
BUFx24         524.7            443.4 / 150.6    499.2
=============  ===============  ===============  ==============

The wire, not the buffer, limits this net, so its far loads need a driver
of their own.

2 The slew stage
================

``eco_slew.tcl`` now does the following on the drive stage's database.

* The two data nets over the 320 ps limit (``net7892``, ``net9057``) get
  a repeater of their driver's master half way along their routed wire.
  Both run 204 to 208 um from the channel east of the fourth partition
  round it through the band above it, since the partition obstructs M1 to
  M6 and M7 runs upright. The repeaters stand in that band, at x = 392.4
  and 376.9 um, y = 212.6 um.
* A clock net whose pins see more than 150 ps at SS is routed again alone.
  Its loads more than 60 um from its buffer move to a repeater of the
  buffer's master, half way between the buffer and their centre:
  ``clkrepeat_dist_0_0`` takes SRAMs 6 and 7 and ``dec_valid_reg``'s leaf.
* The second partition's last delay stage takes BUFx2 RVT, and its branch
  buffer the RVT twin.

Three versions of the stage failed before this one.

* The first clock repeater stood at the middle point inside reorder SRAM 4,
  and legalization found no site (DPL-0036). A point inside a macro now
  moves 3 um clear of its edge, on the driver's side.
* With the clock changes alone, the two data nets, routed again alone,
  came out at 366.8 and 324.6 ps (R23: 314.2 and 300.1 ps) on 200 um of M2
  and M3. Recovery had also made the first net's driver RVT, since it
  takes back only swaps that make a new violator. On that database the
  own clock check in func mode at SS and FF (block skew 94.0 ps) and flat
  timing in func mode at SS and FF and in shift mode at FF (hold +4.3 ps
  at FF) passed; the rest was not run.
* A route of those nets on M4 to M7 only stopped in the detailed router
  (DRT-0255, no path beside the drivers). A repeater at the middle of the
  longest wire segment then fell beside the driver, not half way; the
  point is now found along the wire's path from the driver's pin to the
  load's.

The held route took 4.5 minutes at eight threads for eight nets, one round,
and its rule check found 0 new markers (138 in the window, as in the start
database). On the final database the repeated nets read, at SS:

======================================  ======
Pin                                     Slew ps
======================================  ======
``slew_repeat_0/A``                     110.2
``place7044/A`` (366.8 before)          83.4
``slew_repeat_1/A``                     100.3
``wire7378/A`` (324.6 before)           63.1
``clkbuf_macro_7/A`` (171.4 before)     52.8
``clk_branch_ch1_0/A``                  91.7
======================================  ======

The recovery stage then gave::

  func before: worst setup 23.5 ps, worst hold -3.4 ps, 0 endpoints under the setup margin, 16 under the hold margin, 0 slew or capacitance violators
  hold: 14 launching flip-flops tried, 0 taken back, worst setup 23.5 ps, worst hold 5.9 ps, 1 endpoints under the hold margin
  20542 cells swapped, 1000 taken back
  func after: worst setup 10.1 ps (23.5 before), worst hold 5.9 ps (-3.4 before)

3 Top sign-off and own checks
=============================

``signoff run signoff/amakihi_top.toml -j 8 --record`` at 127bf08 gave
SIGNOFF PASS with 29 checks passed, with the partition's run of R23
(``runs/excerpts/r24_top_signoff.txt``). The worst slacks are given in the
table below, in ps.

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +10.1    +24.2
func   TT      +146.5   +14.6
func   FF      +222.7   +5.9
shift  SS      +6115.5  +24.2
shift  TT      +6280.6  +14.6
shift  FF      +6358.2  +5.9
=====  ======  =======  ======

The hold at FF is 1.4 ps thicker than R23's +4.5 ps. The power at the
sustained workload is 154.75 mW (R23: 154.76 mW; not broken down again).
Static IR drop is 0.51% on VDD and 0.50% on VSS, DRC and the router report
0 violations, LVS passes, the bench passes 12 of 12 runs, and coverage is
99.2% of lines and 98.7% of branches. The mutant check caught 28 of 30 (2
proved equivalent) and 16 of 20 in the control logic (1 proved
equivalent), against 29 of 30 and 17 of 20 in R23 on the same RTL. Its six
survivors, two of them new in this run, are changes that no input can show
(specification, section 10.3).

The top's own checks, by their own targets after the sign-off, gave:

* clocks in both modes at every corner: PASS. At SS in func mode the
  insertion is 527.5 ps (limit 590), the block skew 94.3 ps (limit 100;
  R23 115.3), the earliest sinks in the first partition at 433.2 ps and the
  latest the clocks of reorder SRAMs 6 and 7 at 527.5 ps; the skew within
  each partition 42.3 ps, regional gate arrivals within 0.3 ps;
* flat timing in both modes at SS and FF: PASS. Setup +10.1 ps at SS, hold
  +24.2 ps at SS and +4.3 ps at FF (R23 -5.9 ps), where the worst hold path
  is still the second partition's return path
  ``u_ch1/dr_data[22]_reg`` to ``g_north_pipe[1].u_return_pipe.data_out[29]_reg``;
* scan shift through 40 chains and 33,245 flip-flops, gate enables in both
  modes (func setup +235.0 ps at SS, hold +281.1 ps at FF; shift +5062.0 ps
  and +838.1 ps), idle power 2.53% (2.228 of 88.152 mW), SLVT 0.04% of
  201,891 cells, utilization 54.82%, channels 10.776 to 10.824 um: PASS.

The top's Liberty views were written again from the final database (``make
top-abstract``, one corner a session, calibrated against flat sessions of
the same netlists and parasitics). ``make check-liberty-top`` passed at SS
and FF at the ideal and the weak point; at the weak point the views were
within -2.5 to +2.8 ps of flat timing at every port (tolerance 5 ps).
``make check-handoff-sdc`` passed for both levels in both modes at SS, TT
and FF (every port's slack equal to that of the resolved files), and
``make handoff-views`` wrote 36 files with ``MANIFEST.txt``. The
partition's views and their check are R23's.

4 Not run
=========

No clean-checkout ``make signoff`` of 127bf08 has been run: the build
continued R23's folder, and only the stages from the slew stage on ran
again. The partition's sign-off is R23's, on the same partition database.
The top's own checks ran by their own targets, not in the graph of ``make
signoff``.
