.. ============================================================================
.. r26_release_1.2_figures.rst
.. Release 1.2 figures read from its views and reports
.. ============================================================================

===========================================
R26 Release 1.2 Figures for the Hand-off
===========================================

R26 reads the hand-off views, the own checks' reports and the flow logs of
R25's build folder, whose routed databases of both levels are those of R23
and R24 byte for byte, for the figures that the integration notes and the
specification give of the delivered block. No stage, sign-off or own check
ran again. One existing comparison ran anew on existing tables (section 4).
Every figure below is release 1.2's.

1 Outlines and pins
===================

The pins were grouped by edge, layer and port from the signal pins of the
hand-off LEF files (``mlse_chan.lef``, ``amakihi_top.lef``), with x and y
at the pin centres from the lower left corner. The partition is 76.896 um
by 190.08 um with 302 signal pins, all on M5, as listed in the table below.

======  ====  =====================================================  =====================
Edge    Pins  Ports                                                  Position um
======  ====  =====================================================  =====================
north   11    ``tgt_valid``, ``tgt_index``, ``tgt_value``            x 30.300 to 31.260
north   52    ``dr_*``                                               x 31.356 to 36.252
north   1     ``core_clk``                                           x 74.892
south   221   ``sw_*`` (``sw_data`` 192, ``sw_we`` 4, 25 others)     x 12.540 to 55.452
south   17    ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``       x 41.244 to 42.780
======  ====  =====================================================  =====================

The top is 479.52 um by 239.76 um with 548 signal pins, as listed in the
table below. The top places ``u_ch0`` and ``u_ch2`` in N and ``u_ch1`` and
``u_ch3`` in FN (``6_final.def``). ``u_ch0`` stands at x = 71.472 um and the
core starts at 2.16 um, so the west strip is 69.312 um wide.

======  =====  ====  =======================================================  =====================
Edge    Layer  Pins  Ports                                                    Position um
======  =====  ====  =======================================================  =====================
west    M4     193   ``smp_valid``, ``smp_data``                              y 120.540 to 138.972
east    M4     98    ``dec_valid``, ``dec_data``, ``dec_err``, ``dec_lock``   y 123.132 to 132.444
north   M5     121   ``s_axi_*``, ``irq``                                     x 204.252 to 215.772
north   M5     6     clocks and resets (``core_clk`` at 239.772)              x 239.292 to 239.772
north   M5     49    ``tb_strobe``, ``tb_time``                               x 264.060 to 268.668
south   M5     81    ``scan_en``, ``scan_in``, ``scan_out``                   x 201.468 to 209.148
======  =====  ====  =======================================================  =====================

The supply files give 35 straps each of VDD and VSS on M6 for the
partition (horizontal, 0.288 um wide, 5.4 um pitch) and 44 each on M9 for
the top (vertical, 1.6 um wide, 10.8 um pitch).
The partition's sign-off report gives a static IR drop of 0.53% (3.31 mV),
which the run's record table does not carry, and the top's 0.51% (3.22 mV).

2 Clocks
========

The partition's timing views and latency files give the figures in the
table below, in ps. The arcs are the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``core_clk``, and the mean is the latency file's
arrival at the partition's registers.

======  ======  ========  ========  ============
Corner  Mean    Earliest  Latest    Pin load fF
======  ======  ========  ========  ============
SS      266.5   245.2     298.8     8.55
TT      202.0   185.0     228.1     8.74
FF      165.6   150.5     189.3     9.04
======  ======  ========  ========  ============

The partition's own clock check at SS in func mode puts its sinks at 288.9
to 331.2 ps, with ``core_clk`` driven through the constraints' driving
cell, where the views' arcs were written with an ideal clock transition.

The top's latency files give 429.6, 328.1 and 269.1 ps at SS, TT and FF.
The top's tree stage read the partition's range of clock pins as 252.6 to
292.6 ps at SS and set the partition pin target to 153.0 ps::

  Cluster clock pins 397.8 to 453.3 ps, partition range 252.6 to 292.6 ps, partition pin target 153.0 ps

The top's clock check at SS in func mode (the report of R24's figures)
gives::

  INFO  u_gate_ch0.u_icg     CLK arrival    36.6 ps     7000 sinks
  INFO  u_gate_stat.u_icg    CLK arrival    36.4 ps     1898 sinks
  PASS  regional gate arrivals, spread of six              0.3 ps  limit    25.0 ps
  PASS  core sinks behind exactly one regional gate      32594 of 32594
  INFO  core_clk   insertion min  433.2  mean  466.5  max  527.5 ps
  INFO  cfg_clk    insertion min  429.2  mean  441.7  max  447.4 ps, mean  -24.8 ps against core
  INFO  tb_clk     insertion min  444.8  mean  448.8  max  452.0 ps, mean  -17.7 ps against core

The six regional gates' clock pins lie at 36.3 to 36.6 ps, and the worst
clock slew is 138.1 ps, at a local store gate of the partition.

The gate enable check gives the paths in the table below, in ps, with
latencies at SS.

======  ==========================  =======  =======  =========  ========  =========  ========
Gate    Enable register             Launch   Gate     Setup SS,  Hold FF,  Setup SS,  Hold FF,
        (func)                      latency  arrival  func       func      shift      shift
======  ==========================  =======  =======  =========  ========  =========  ========
CH0     ``u_gate_ch0.enable_reg``   439.7    30.0     235.0      326.6     5062.9     838.1
CH1     ``u_gate_ch0.enable_reg``   439.7    29.9     235.0      326.6     5062.7     838.2
CH2     ``u_gate_ch0.enable_reg``   439.7    29.8     235.1      326.6     5062.5     838.4
CH3     ``u_gate_ch0.enable_reg``   439.7    29.8     235.2      326.6     5062.2     838.6
DIST    ``u_gate_ch0.enable_reg``   439.7    29.8     235.3      326.5     5062.1     838.7
STAT    ``u_gate_stat.enable_reg``  439.6    29.8     332.3      281.1     5062.0     838.7
======  ==========================  =======  =======  =========  ========  =========  ========

The partition's gate enable check (``make gate-enables-chan``) gives its
49 local gate enables at least 356.9 ps of setup slack at SS in func mode.

The second global route of the top (``eco_groute.log``) found 697 clock
nets and kept the first route's global route on 570 of them::

  Global route of 570 of 570 clock nets kept

3 Scan chains
=============

The scan files of the hand-off list the chains in the table below.

=========  ==========  ========  ============================================
Level      Chains      Clock     Length
=========  ==========  ========  ============================================
mlse_chan  0 to 7      core_clk  874 each, 6,992 flip-flops
top        0 to 31     core_clk  874, through the partitions
top        32 to 37    core_clk  762, 763, 763, 762, 763, 763
top        38          cfg_clk   549
top        39          tb_clk    152
=========  ==========  ========  ============================================

The top has 40 chains and 33,245 flip-flops. The chains of odd length (33,
34, 36, 37 and 38) return their bits inverted.

4 Timing models
===============

The Liberty check compares the calibrated views at the weak point (its
reports in ``build/checks/liberty``). For the models as written, the same
comparison (``scripts/liberty_check.py compare``, tolerance 5 ps) ran on
the flat tables and the written models' tables at the ideal point that the
calibration had left in ``build/LEVEL/ports`` and
``build/LEVEL/views/calibration``. It fails, as it must on the models as
written (1,200 figures off in the partition at SS, 1,990 in the top). The
largest differences, model less flat, are given in the table below, in ps.

========================  ==============  ==============  ==============  ==============
Figure                    Partition SS    Partition FF    Top SS          Top FF
========================  ==============  ==============  ==============  ==============
Setup, written            -27.0 to -17.5  -14.9 to -10.1  -43.1 to +12.9  -26.4 to +16.6
Setup, calibrated         -0.2 to +0.2    -0.1 to -0.0    -1.7 to +2.4    -0.1 to +2.8
Hold, written             -24.7 to -18.0  -13.8 to -10.4  -40.8 to -11.5  -26.4 to -5.2
Hold, calibrated          -0.5 to -0.1    -0.2 to -0.1    -2.2 to +1.6    -2.5 to -0.1
Late output, written      +10.8 to +12.2  +4.8 to +5.2    +6.4 to +12.0   +2.2 to +5.3
Late output, calibrated   -1.5 to -0.6    -1.5 to -0.6    -1.8 to -0.7    -1.6 to -0.7
Early output, written     +23.7 to +32.6  +12.1 to +15.8  +22.9 to +50.1  +10.7 to +25.2
Early output, calibrated  -1.4 to -0.5    -1.4 to -0.5    -1.6 to -0.6    -1.4 to -0.6
========================  ==============  ==============  ==============  ==============

The partition has 240 inputs and 60 outputs with figures, the top 328
inputs with setup figures, 325 with hold figures and 178 outputs.

At SS the weak point's input transitions at the model's pins lie below
the sdc point's on 251 of the partition's 486 input transitions and 407
of the top's 734, and above the slow point's on 2 and 38. Between the
ideal point and the sdc point the flat setup at an input moves by up to
11.3 ps in the partition (``sw_data[27]``, 5.1 ps at FF) and 33.3 ps at
the top (``scan_in[31]``).

The recovery stage's setup margin of 10 ps (specification, section 9.7)
was derived from the partition's 6.5 ps of release 1.0. With release
1.2's 11.3 ps the same sum is 11.5 ps. The top's sign-off and flat timing,
which see the top's own drivers at the partition pins, read +10.1 ps at
SS (R24), so no path fails, but the derivation no longer covers the
partition's inputs on its own.

5 Cell counts and sign-off coverage
===================================

The SLVT check counts the standard cells of each level as given in the
table below.

===========  ======  ======  =======  ====  =======
Level        Copies  LVT     RVT      SLVT  Cells
===========  ======  ======  =======  ====  =======
mlse_chan    4       8,416   34,722   1     43,139
amakihi_top  1       7,005   22,244   86    29,335
block                40,669  161,132  90    201,891
===========  ======  ======  =======  ====  =======

The sign-off reports (``report.json`` of each level) carry these notes on
their DRC and LVS checks, which passed with 0 violations::

  mlse_chan    drc  the deck ran on 36 of the die's 160 windows; --seed draws others
  mlse_chan    drc  12685 markers lie in 14 rules that stock blocks break too, and are not judged
  amakihi_top  drc  the deck ran on 231 of the die's 1152 windows; --seed draws others
  amakihi_top  drc  226777 markers lie in 19 rules that stock blocks break too, and are not judged
  both         lvs  asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

So the rule deck judged about a fifth of each die, and the rest of the die
was not checked against it.

6 Not measured
==============

How far a hand-off SDC file of one corner moves port slack when it is
read at another was not measured on release 1.2. The hand-off's resolved
reference registers still differ between corners, and in shift the top's
lies behind the STAT gate at SS and the DIST gate at TT and FF.
