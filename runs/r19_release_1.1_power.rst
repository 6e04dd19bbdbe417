.. ============================================================================
.. r19_release_1.1_power.rst
.. Power of release 1.1 by group and unit
.. ============================================================================

=====================================
R19 Power of Release 1.1
=====================================

R19 breaks the sign-off power of release 1.1 down at both levels, as the
base of release 1.2. Both levels were rebuilt by ``make`` from f76a46d
(release 1.1's function folded into ``rtl/``, release 1.1's flow) in an
empty ``build/`` and signed off with the workload's activity, which the
sign-off's power check takes from the bench run ``+test=workload``.
``scripts/power_breakdown.py`` groups the check's own per-instance table
(``power/instances.tsv``) and fails unless the groups add up to the
reported ``power_mw``.

1 Partition
===========

The partition rebuilt at f76a46d gives the figures of release 1.1 exactly
(``signoff run signoff/mlse_chan.toml``, SIGNOFF PASS, 28 passed)::

  figures: ... cell_area_um2=7107.6 wire_length_um=2.5785e+05 power_mw=29.393
  period_ns=1 setup_slack_ns=0.070692 hold_slack_ns=0.006126 ...

The power at SS on the workload is given by group in the table below
(``runs/excerpts/r19_chan_power_breakdown.txt``). The clock network is
every buffer that drives a clock pin or another clock buffer. Hold buffers
are the ``BUFx2`` cells that the clock tree stage's hold repair added, and
repair buffers every other buffer that the flow added. The SRAM row holds
the 1.2 mW that the sign-off adds for each SRAM (``[power] macro_mw``).

====================  ======  ======  =========  =======  ========
Group                 Cells   Int mW  Switch mW  Leak mW  Total mW
====================  ======  ======  =========  =======  ========
clock network            339   0.599      1.123    0.011     1.734
flip-flops             7,008   4.537      0.626    0.180     5.342
combinational logic   37,742   2.371      1.582    0.347     4.300
repair buffers         1,714   0.114      0.685    0.054     0.853
hold buffers           2,686   0.197      0.168    0.022     0.387
SRAMs                      4  11.453      0.008    0.516    16.776
tie cells                320   0.000      0.000    0.000     0.000
total                 49,813  19.270      4.192    1.130    29.393
====================  ======  ======  =========  =======  ========

The units that draw more than 0.3 mW are listed in the table below, with
each cell counted in the unit of its instance name. Hold and repair
buffers are counted in the unit that they feed.

==========================  =====  =====  =====  ======  =====  ======  ========
Unit                        Clock  Flops  Logic  Repair  Hold   Macros  Total mW
==========================  =====  =====  =====  ======  =====  ======  ========
``u_store.g_sram.u_sram``       0  0.191  0.029   0.008  0.352  16.776    17.356
``u_engine.u_acs``              0  1.397  2.782   0.394  0.007       0     4.580
``u_engine`` (own cells)        0  1.605  1.178   0.268  0.013       0     3.064
clock tree                  1.734      0      0       0      0       0     1.734
``u_feed.g_engine``             0  0.712  0.116   0.117  0.004       0     0.949
``u_engine.u_branch``           0  0.884  0.041   0.016  0.002       0     0.942
``u_engine.u_pack``             0  0.333  0.045   0.003  0.004       0     0.385
==========================  =====  =====  =====  ======  =====  ======  ========

The clock network holds 47 ``BUFx12`` and 292 ``BUFx8``. Every one of the
49,809 logic cells is LVT. Of the 44,754 synthesized cells that the routed
netlist keeps, 7 were resized by repair. The clock tree stage reported
(``build/chan/cts.log``)::

  [INFO RSZ-0046] Found 1004 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2627 hold buffers.

and the routed netlist holds 2,686 hold buffers, 1,906 of them on the
write data and address paths of the four SRAMs and 591 on scan inputs of
flip-flops.

2 Top
=====

The top rebuilt at f76a46d on the partition of section 1 is given in
section 2.1 once signed off.

3 Causes and Expected Savings
=============================

Each suspect is listed in the table below with what the reports show and
the saving expected before any run of release 1.2. The partition figures
are per partition, and the top counts four.

==========================================  =============================================  ============  ========
Cause                                       What the reports show                          Expected      Decision
==========================================  =============================================  ============  ========
registers clocked in every cycle that hold  7,008 flops draw 4.537 mW of internal power,   1.8 mW        worked
their value (target sets, holding           0.65 uW each. The 3,360 flops of the five      per
register, store words, target file)         groups load in 0.4 to 4.5% of the workload's   partition
                                            cycles (specification 8.2)
partition hold buffers after the tree       2,686 hold buffers, 0.387 mW, 1,906 on the     0.2 mW        worked
                                            SRAM inputs, whose clock pins hang on a
                                            leaf ahead of their registers, 591 on scan
                                            inputs between leaves
partition clock tree                        339 buffers of 8x and 12x drive, 1.734 mW      0.2 mW        worked
cells left upsized by repair                7 of 44,754 synthesized cells resized          none          rejected
LVT everywhere                              1.130 mW of leakage at SS, of it 0.614 mW in   0.5 mW        worked
                                            logic and flops. An RVT cell leaks about one
                                            seventh of its LVT twin (``BUFx2`` 11.1 nW
                                            against 1.5 nW at SS), and setup has 70.7 ps
                                            to spend
==========================================  =============================================  ============  ========
