.. ============================================================================
.. r22_power_recovery.rst
.. Threshold-voltage recovery on release 1.1's routed partition
.. ============================================================================

==========================================
R22 Power Recovery on the Routed Partition
==========================================

R22 runs the recovery stage (``flow/recover.tcl``, specification 9.7) on
release 1.1's routed partition. The start database is ``5_route.odb`` of a
rebuild of release 1.1's partition, before fill (sha256 ``7f8d2356...``),
whose final timing gave the sign-off figures of release 1.1 (setup +70.7 ps
at SS, hold +6.1 ps at FF). It was copied into the build folder, and the
stage, ``flow/final.tcl`` and the GDS merge were run on it by hand with the
environment of ``make chan-recover chan-final`` at flow f92e878. The
sign-off ran on the result with ``--only power,slack,electrical,placement,drc``
(``build/signoff/chan_recover``), and all five checks passed. The figures
before recovery come from ``flow/final.tcl`` and the power check of a
sign-off run on the unrecovered database, which gave release 1.1's
29.393 mW.

1 Swaps
=======

Release 1.1's partition has no SLVT cell, so every swap is LVT to RVT. The
stage found 42,142 LVT cells outside the clock network, the flip-flops and
the clock gates, and kept 41,636 of them in RVT. Its log gives the bands::

  func before: worst setup 70.5 ps, worst hold 6.1 ps, 0 endpoints under the setup margin, 87 under the hold margin, 0 slew or capacitance violators
  shift before: 0 endpoints under the setup margin, 87 under the hold margin, 0 slew or capacitance violators
  band 250.0 ps: 33451 tried,   130 taken back, worst setup 59.4 ps, worst hold 6.1 ps
  band 150.0 ps:  8373 tried,   304 taken back, worst setup 11.0 ps, worst hold 6.1 ps
  band 100.0 ps:    39 tried,     0 taken back, worst setup 11.0 ps, worst hold 6.1 ps
  band  70.0 ps:   117 tried,     7 taken back, worst setup 11.0 ps, worst hold 6.1 ps
  band  50.0 ps:    76 tried,    13 taken back, worst setup 10.7 ps, worst hold 6.1 ps
  band  35.0 ps:    42 tried,    21 taken back, worst setup 10.2 ps, worst hold 6.1 ps
  band  25.0 ps:    28 tried,    20 taken back, worst setup 10.2 ps, worst hold 6.1 ps
  band  15.0 ps:    14 tried,     9 taken back, worst setup 10.2 ps, worst hold 6.1 ps
  shift check 0: 0 endpoints or pins new or thinner under a limit
  41636 cells swapped, 504 taken back

The swapped cells are 37,244 logic cells, 1,706 repair buffers and 2,686
hold buffers. The stage took 664 s at four threads with a peak of 2.8 GB.

2 Timing
========

The worst slacks are given in the table below, in ps. Before recovery they
are those of ``flow/final.tcl``, which times SS and FF only, and after it
those of the sign-off's slack check, which equal ``flow/final.tcl`` at SS
and FF to the tenth of a picosecond.

=====  ======  ============  ============  ===========  ===========
Mode   Corner  Setup before  Setup after   Hold before  Hold after
=====  ======  ============  ============  ===========  ===========
func   SS      +70.7         +10.2         +26.1        +26.1
func   TT      not run       +133.3        not run      +13.8
func   FF      +216.9        +199.2        +6.1         +6.1
shift  SS      +6400.7       +6342.2       +26.1        +26.1
shift  TT      not run       +6463.3       not run      +13.8
shift  FF      +6546.9       +6529.2       +6.1         +6.1
=====  ======  ============  ============  ===========  ===========

Setup at SS stops 0.2 ps above the 10 ps margin, and no hold figure moved.
The sign-off's electrical check passed with no slew, capacitance or fanout
violation, and its DRC passed on the GDS in which RVT cells and fillers sit
beside LVT ones.

3 Power
=======

The sign-off power at SS on the workload, broken down by
``scripts/power_breakdown.py``, is given in the table below, in mW.

=====================  ======  ======  =======
Group                  Before  After   Change
=====================  ======  ======  =======
Clock network          1.734   1.734   0.000
Flip-flops             5.342   5.329   -0.013
Combinational logic    4.300   3.414   -0.886
Repair buffers         0.853   0.773   -0.080
Hold buffers           0.387   0.346   -0.041
SRAMs                  16.776  16.776  0.000
Total                  29.393  28.373  -1.020
Of which leakage       1.130   0.773   -0.357
=====================  ======  ======  =======

Of the saving, 0.590 mW is internal power (19.270 to 18.680 mW over the
level), 0.357 mW leakage and 0.072 mW switching power. The flip-flops keep
their internal power, and only the switching power of their nets moves.
The partition's goal for release 1.2 is 27.92 mW, so recovery alone leaves
it 0.45 mW over.

4 Downsizing
============

After the swaps, 688 cells had a smaller allowed size of the same
threshold voltage and 50 ps of setup slack or more. With all of them at
that size the power at SS with the timer's default activity went from
111.84 to 111.86 mW (``recover_downsize.rpt``): the flip-flops' internal
power rose by 0.11 mW and the cells saved 0.09 mW. Downsizing would also
need an incremental route of every changed net, so it was left out.

5 Flip-flops
============

A first version of the stage swapped the flip-flops too. On a placed
partition timed without parasitics, the hold at the SRAM write ports
(``u_store.g_sram[3].u_sram.u_macro/waddr_in[1]`` and others) got thinner
with no swapped cell on or beside the path, and no swap in its fan-in. The
RVT flip-flops load the clock 4% less than the LVT ones (SDFHx1 0.520
against 0.540 fF at FF), which moves the leaf latencies against the SRAMs'
own clock buffers and is the likely cause, though it was not traced. The
flip-flops (5.342 mW of release 1.1's sign-off power) are therefore left
as they are.

6 Repeat
========

The stage was run twice more at four threads from the same start
database, at 5ae70eb, whose ``flow/recover.tcl`` differs from f92e878 in
comments only. The second run wrote the same swap list
(``recover_swaps.txt``, sha256 ``7ab539bc...``) but stopped in the
downsizing trial, because the script file changed while it was being read
(OpenROAD reads a script as it runs it), so it wrote no database. The third
run wrote the same swap list and the same ``6_final.odb`` as the first,
byte for byte (sha256 ``59ba3d0c...``), in 519 s with a peak of 2.8 GB.

7 Not run
=========

The top's recovery stage (``make top-recover``) was not run, since no
routed top was built. The sign-off ran only the checks named above, so
equivalence, LVS, IR drop and the gate-level simulation of the recovered
netlist were not run. The flip-flop trial was not repeated on the routed
database.
