.. ============================================================================
.. integration.rst
.. Integration notes for the hardened block
.. ============================================================================

==============================
Amakihi-BERT Integration Notes
==============================

1 Deliverables
==============

``amakihi_top`` is delivered as a hardened block that holds four copies of
the hardened channel partition ``mlse_chan``. The delivered block is
release 1.2 (tag ``v1.2``), laid out from the sources at both levels. The
figures in these notes are release 1.2's, from the records R23 (partition),
R24 (top) and R26 (read from the hand-off views and the own checks'
reports). The sign-off records of every release are given in
*Amakihi-BERT Release Notes*.

``make handoff`` gathers the views of both levels from the routed databases
into ``build/handoff``, one folder per level, and fails if any of them is
missing. ``make signoff`` rebuilds them from the sources. Ports, registers
and their timing are given in *Amakihi-BERT Ports and Registers*, and the
design in *Amakihi-BERT PAM4 MLSE Bit-Error Analyzer*. The files of each
level ``NAME`` are listed in the table below.

=========================  ===================================================================================
File                       Content
=========================  ===================================================================================
``NAME.gds``               layout, the top with ``mlse_chan`` inside
``NAME.lef``               abstract with pins, supply straps and obstructions
``NAME_{SS,TT,FF}.lib``    timing model calibrated to the flat timing, one corner a file (section 6)
``NAME.v``                 gate netlist of the routed level
``NAME.spef``              parasitics of the routed level
``NAME_MODE_CORNER.sdc``   constraints of each mode (func, shift) at each corner (SS, TT, FF), section 5
``NAME_latency_*.txt``     mean ``core_clk`` arrival at the level's registers, in ps
``NAME_scan.txt``          scan chains: ports, clock, length, polarity and flop order
``NAME_supply.txt``        supply pins, their layer, width and pitch, read from the LEF
=========================  ===================================================================================

``build/handoff/MANIFEST.txt`` gives the path, size and SHA-256 of every
file. The kit has one RC corner, so each level has one SPEF, which serves
the SS, TT and FF timing corners. The top's netlist and SPEF hold the
partition as an instance, and a flat analysis reads ``mlse_chan.v`` and
``mlse_chan.spef`` under each of ``u_ch0`` to ``u_ch3``.

The SRAMs are the kit's ``fakeregfile_128x64`` and ``fakeram_256x64``, which
have a LEF and a typical-only Liberty view but no layout. Their cells are
empty in the GDS and must be replaced by real memories of the same
footprint and pins. Timing figures that pass through them are estimates.

2 Outline and Pins
==================

The top is 479.52 um by 239.76 um. Its pins sit on the four edges as listed
in the table below, from its LEF (x and y from the lower left corner, R26).

======  =====  ====  =================  =====================================================
Edge    Layer  Pins  Position um        Ports
======  =====  ====  =================  =====================================================
west    M4     193   y 120.5 to 139.0   ``smp_valid``, ``smp_data``
east    M4     98    y 123.1 to 132.4   ``dec_valid``, ``dec_data``, ``dec_err``, ``dec_lock``
north   M5     121   x 204.3 to 215.8   ``s_axi_*``, ``irq``
north   M5     6     x 239.3 to 239.8   ``cfg_clk``, ``tb_clk``, the three resets, ``core_clk``
north   M5     49    x 264.1 to 268.7   ``tb_strobe``, ``tb_time``
south   M5     81    x 201.5 to 209.1   ``scan_en``, ``scan_in``, ``scan_out``
======  =====  ====  =================  =====================================================

``core_clk`` is at x = 239.772 um, the middle of the north edge. The block
routes signals on M2 to M7 and carries power on M8 and M9. Its LEF obstructs
M1 to M9 over the whole outline, so the parent routes around the block.

The partition is 76.896 um by 190.08 um and has all its signal pins on M5,
as listed in the table below for the master in orientation N. The top places
``u_ch0`` and ``u_ch2`` in N and ``u_ch1`` and ``u_ch3`` in FN, whose pins are
mirrored in x. The partition routes signals on M2 to M6, and its LEF obstructs
M1 to M6.

======  =====  ====  ================  =================================================================
Edge    Layer  Pins  Position um       Ports
======  =====  ====  ================  =================================================================
north   M5     11    x 30.3 to 31.3    ``tgt_valid``, ``tgt_index``, ``tgt_value``
north   M5     52    x 31.4 to 36.3    ``dr_*``
north   M5     1     x 74.892          ``core_clk``
south   M5     221   x 12.5 to 55.5    ``sw_*``, the beat bits and write enables below their SRAMs
south   M5     17    x 41.2 to 42.8    ``scan_en``, ``scan_in``, ``scan_out``
======  =====  ====  ================  =================================================================

3 Supply
========

Both levels have one supply pair, VDD and VSS, with no switched domain. The
models are characterized at 0.63 V (SS), 0.7 V (TT) and 0.77 V (FF). The
grids are described in section 9.4 of the specification and summarized in
the table below.

===============  ==============================  ==============================================
Level            Grid                            Supply pins
===============  ==============================  ==============================================
``mlse_chan``    M1, M2 rails, M5, M6 straps     M6, horizontal, 0.288 um wide, 5.4 um pitch
``amakihi_top``  M1, M2 rails, M5 to M9 straps   M9, vertical, 1.6 um wide, 10.8 um pitch
===============  ==============================  ==============================================

``NAME_supply.txt`` lists the straps of each pin as the LEF has them: 35
straps of each rail in the partition and 44 in the top. The top reaches
each partition's M6 pins from M7 at a 5.4 um pitch.

The static drop limit of 3% of the supply is shared as 2% inside the
partition and 1% in the top, from the top's M9 pins to every cell. The drop
of the chip's own grid up to those pins comes on top and belongs to the
chip's budget. Each partition draws about 41 mA at SS through its M6 pins
(25.91 mW on the sustained workload, R23). The IR analysis takes 1.2 mW per
128x64 SRAM and 1.5 mW per 256x64 SRAM, and the sign-off power analysis
gave the top's ten SRAMs 42.08 mW on the sustained workload, about 4.2 mW
each (R23). The static drop is 0.51% on VDD and 0.50% on VSS in the top
(R24) and 0.53% in the partition (R26).

4 Clocks
========

The block has three clock pins, all on the north edge, as listed in the
table below. In scan shift the tester drives one 100 MHz clock into all
three.

============  ========  ==========  ==============================================
Pin           Period    Source      Notes
============  ========  ==========  ==============================================
``core_clk``  1.0 ns    chip PLL    six regional gates inside the block
``cfg_clk``   2.0 ns    same PLL    rises with every second ``core_clk`` edge
``tb_clk``    6.4 ns    timebase    asynchronous to both
============  ========  ==========  ==============================================

``cfg_clk`` must come from the same PLL as ``core_clk``, with every rising
edge on a rising edge of ``core_clk``. The paths between the two are timed
as synchronous, so the chip must deliver both edges balanced at the pins.
``tb_clk`` may have any phase.

The partition's clock insertion, from its ``core_clk`` pin to its flip-flops
and SRAMs, is given in the table below (R26). The mean is the figure that
the top balances its regions to (``mlse_chan_latency_*.txt``). The earliest
and latest are the rising-edge clock-tree arcs of the partition's timing
views, written with an ideal clock transition. The partition's own clock
check drives ``core_clk`` through the constraints' driving cell and puts
the sinks at 288.9 to 331.2 ps at SS (limit 350 ps), with 42.3 ps of skew
(R23, R26).

======  =========  ===========  ===========  ============
Corner  Mean ps    Earliest ps  Latest ps    Pin load fF
======  =========  ===========  ===========  ============
SS      266.5      245.2        298.8        8.55
TT      202.0      185.0        228.1        8.74
FF      165.6      150.5        189.3        9.04
======  =========  ===========  ===========  ============

The top's clock figures are given in the table below, at SS with extracted
parasitics, flat across the hierarchy (``make check-clocks``, R24 and R26).
The gate enables come from ``make gate-enables``.

=============================================  ================  ===========
Figure                                         Release 1.2       Target
=============================================  ================  ===========
Trunk latency, ``core_clk`` pin to the gates   36.3 to 36.6 ps   100 ps
Spread of the six gate arrivals                0.3 ps            25 ps
Core insertion delay, mean                     466.5 ps
Core insertion delay, maximum                  527.5 ps          590 ps
Skew across the block                          94.3 ps           100 ps
Skew within a partition                        42.3 ps           80 ps
``cfg_clk`` mean insertion                     441.7 ps          core mean
``tb_clk`` mean insertion                      448.8 ps          core mean
Gate-enable setup slack, worst of six          +235.0 ps         0
Gate-enable hold slack, worst of six           +281.1 ps FF      0
=============================================  ================  ===========

The earliest core sinks are in ``u_ch0`` (433.2 ps) and the latest are the
clock pins of reorder SRAMs 6 and 7 (527.5 ps).

Each regional gate's enable comes from a ``cfg_clk`` register and is
captured at the next ``core_clk`` edge at the gate, and in shift ``scan_en``
reaches every gate's SE pin. The paths are given in the table below (``make
gate-enables``, latencies at SS, every figure in ps, R24). One register
launches the enables of CH0 to CH3 and DIST, because they always switch
together.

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

The gate arrival is the capture clock latency of the enable check's own path
report. It reads about 6.5 ps below the clock check's arrival at the same
pins (36.3 to 36.6 ps), and the cause of that difference was not traced.

5 Constraints and Port Budgets
==============================

The constraints are in ps and fF. Every port is registered beside its pin.
Port budgets count from the mean clock arrival at the level's registers.
The project's SDC finds that register with ``at_mean_arrival`` of the
sign-off command's ``sdc.tcl``, which a parent's flow does not have. The
hand-off's SDC files have it resolved (``scripts/resolve_sdc.tcl``): each
budget names the clock pin of the register whose arrival lies nearest the
mean, as ``-reference_pin``. That register differs between corners, so a
file read at another corner moves port slack by the difference of the two
registers' arrivals, and there is one file for each mode and corner, to be
read with that corner's views. The size of that move was not measured on
release 1.2 (R26). ``make check-handoff-sdc`` times every port of
both levels with the project's SDC and with the resolved files, in a
session that cannot read the sign-off command's files, and finds equal
slack at every corner. In shift the top's reference pin lies behind a
regional clock gate (STAT at SS, DIST at TT and FF), so every clock gate's
``SE`` pin must be held at 0 before the file is read, as its header says,
or OpenSTA passes no clock to the pin and the port delays are dropped
without a warning. A timing session that
reads the project's SDC after the clock tree must set ``::clock_tree_built``
to 1 first. Otherwise the budgets count from the ideal clock edge, and
every port loses about the mean arrival of the level's registers (429.6 ps
in the top at SS, R26), so outputs such as ``dec_*`` read short. The external delays of the
functional mode are listed in the table below. Minimum delays are 0
throughout.

==============================  =========  ===========  ============  ====================
Ports                           Clock      Input ps     Output ps     Notes
==============================  =========  ===========  ============  ====================
``smp_*``                       core_clk   400                        west edge
``dec_*``                       core_clk                450           east edge
``s_axi_*``, ``irq``            cfg_clk    1100         1100          north edge
``tb_strobe``, ``tb_time``      tb_clk     3200                       north edge
``scan_in/out[37:0]``           core_clk   300          300           30% of the period
``scan_in/out[38]``             cfg_clk    600          600           30% of the period
``scan_in/out[39]``             tb_clk     1920         1920          30% of the period
``core_rst_n``, ``cfg_rst_n``   cfg_clk    0                          2000 bound, no hold
``tb_rst_n``                    tb_clk     0                          2000 bound, no hold
``mlse_chan``, every port       core_clk   600          600           partition budget
==============================  =========  ===========  ============  ====================

The resets are asynchronous at their pins, so each is bounded by
``set_max_delay 2000`` to its synchronizer and has no hold check. The
``tb_clk`` to ``cfg_clk`` crossings are bounded by one ``cfg_clk`` period in
both directions. In scan shift every data port of both levels has 3000 ps of
input and output delay against the 10 ns scan clock, and ``scan_en`` is 1.

Every input is driven by a BUFx4 and every output loads 5 fF. The setup
uncertainty is 3% of the period (30 ps on ``core_clk``, 60 ps on
``cfg_clk``, 192 ps on ``tb_clk``, 300 ps on the scan clock), the hold
uncertainty is 10 ps, and the derate is 5% early and late on cells and
nets, 10% on the SRAMs.

6 Timing Models
===============

The Liberty views ``NAME_{SS,TT,FF}.lib`` are made in two steps. First
``flow/abstract.tcl`` writes a model of the routed level with
``write_timing_model``, from its functional constraints without driving
cells, one corner a session. Then ``scripts/calibrate_liberty.py`` moves
that model's arcs to the flat timing of the routed level at its ports
(``build/LEVEL/views``). The top's flow stages, its sign-off, its own
views and the hand-off read the calibrated views of the partition.

The models as written miss the flat timing in three ways (figures in the
table below, model less flat, R26):

- ``write_timing_model`` leaves the derates of the constraints out of every
  arc, and a parent derates a model's delay arcs but not its setup and hold
  arcs. The setup and hold at the inputs therefore lack the 5% derate of the
  level's own data and clock paths.
- It writes one clock-to-output arc per edge. A parent takes the late and
  the early arrival from that one arc, while flat they differ by more than
  the derate, since the kit's cells have different rise and fall pin
  capacitances, which the early and late analyses take apart.
- Its setup and hold arcs are single values. The flat figure moves with the
  transition at the input, by up to 11.3 ps in the partition and 33.3 ps
  in the top between an ideal input and the constraints' driving cell at
  SS.

The calibration takes six sessions of ``scripts/liberty_check.tcl`` at each
corner: the flat level and the model as written, each at three points. Each
flat session writes one table of port figures (``build/LEVEL/ports``),
which the Liberty check below reads again at the point that both use. At
the ideal point every data input has zero delay and transition; at the sdc
point it is driven by the constraints' driving cell ``BUFx4_ASAP7_75t_L``,
and at the slow point by the weaker ``HB1xp67_ASAP7_75t_L``. All three use
the constraints' output loads and an ideal clock port. It then writes:

- each setup and hold constraint as a table in the constrained pin's
  transition, with one point at zero and one at the transition that each
  driving cell gives the model's pin. Each point is the model's value moved
  by the flat figure less the model's at that point. No derate is applied
  to it by a parent, so it holds the level's own derates;
- each clock-to-output table moved by the flat late figure less the model's,
  divided by the late derate (1.05), which a parent multiplies it by;
- for each clock-to-output arc, a second, parallel arc for early paths: an
  internal pin ``PORT_early_CLOCK`` that the clock reaches with no delay,
  and a combinational arc from it to the output whose tables are the written
  ones moved by the early difference divided by the early derate (0.95),
  and never above the late tables. A parent takes the larger of two parallel
  arcs for late paths and the smaller for early ones.

Tables keep their indices and their shape in load. The clock-tree arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) are kept as written: an
OpenSTA session with propagated clocks does not use them, and one with ideal
clocks subtracts them as the "macro clock tree delay", so a chip's timing
before its clock tree exists sees them.

``make check-liberty`` compares each level's calibrated views with the flat
timing of the level at SS and FF. One OpenSTA session times a wrapper that
instantiates the level as a model cell, and one times the routed netlist
with its SPEF (for the top, flat with the partitions' netlists and SPEF).
Both read the functional constraints without their port delays, driving
cells and uncertainty, give every port a zero delay from one clock at a
time, and keep the paths that start and end on that clock. The model
session derates the model's arcs as a parent does. Per port and transition
the check compares the setup and hold at each input and the late and early
clock to output at each output, and fails where the model differs from the
flat figure by more than 5 ps. It does so at two points:

- ideal, a calibration point, where the check confirms that the calibration
  was applied and that the reader takes the early arcs as meant;
- weak, which no calibration sees: ``BUFx2_ASAP7_75t_L`` on every data input
  and four times the constraints' output load (20 fF), which lies between
  two written load indices. Its input transitions differ from every
  calibration point's: at SS they are below the sdc point's on 251 of the
  partition's 486 input transitions and 407 of the top's 734, between the
  sdc and the slow point's on most of the rest, and above the slow point's,
  where the tables extrapolate, on 2 and 38.

The tolerance is half the 10 ps hold uncertainty, the smallest margin that
any port keeps, so that a model error can never use up a hold margin. It is
0.5% of the core period for setup. The reports are in
``build/checks/liberty``.

The results are given in the table below (R26): the largest difference of
each figure, model less flat, over all ports and both transitions, before
the calibration (the models as written, ideal point) and after it (the
calibrated views at the weak point; at the ideal point every difference is
0.0 ps).

==========================  ===============  ===============  ===============  ===============
Largest difference          Partition SS ps  Partition FF ps  Top SS ps        Top FF ps
==========================  ===============  ===============  ===============  ===============
Setup, written              -27.0 to -17.5   -14.9 to -10.1   -43.1 to +12.9   -26.4 to +16.6
Setup, calibrated           -0.2 to +0.2     -0.1 to -0.0     -1.7 to +2.4     -0.1 to +2.8
Hold, written               -24.7 to -18.0   -13.8 to -10.4   -40.8 to -11.5   -26.4 to -5.2
Hold, calibrated            -0.5 to -0.1     -0.2 to -0.1     -2.2 to +1.6     -2.5 to -0.1
Late output, written        +10.8 to +12.2   +4.8 to +5.2     +6.4 to +12.0    +2.2 to +5.3
Late output, calibrated     -1.5 to -0.6     -1.5 to -0.6     -1.8 to -0.7     -1.6 to -0.7
Early output, written       +23.7 to +32.6   +12.1 to +15.8   +22.9 to +50.1   +10.7 to +25.2
Early output, calibrated    -1.4 to -0.5     -1.4 to -0.5     -1.6 to -0.6     -1.4 to -0.6
==========================  ===============  ===============  ===============  ===============

"Written" is the model as ``write_timing_model`` wrote it, at the ideal
point; "calibrated" is the calibrated view at the weak point. "Output" is
the clock to output. The partition has 240 inputs and 60 outputs with
figures, the top 328 inputs with setup figures, 325 with hold figures and
178 outputs. A negative setup or hold difference and a positive
clock-to-output one read the timing optimistic. The top's models as
written are written with the partition's calibrated views. The slow point
serves inputs with a heavy pin load, such as the top's scan inputs, whose
transition under the weak driver lies far above the sdc point's.

What the check does not see: a clock port with a real transition (the
arcs are indexed by load only, and the level's first clock buffer takes
its transition), input transitions far beyond the slow point's, and the
models' clock-tree arcs. The shift mode has no views of its own; a chip
times scan shift flat from the netlists and SPEF, which the hand-off also
carries.

7 Resets
========

Each clock domain has its own active-low reset pin, which is asynchronous,
taken in by two flip-flops and then used synchronously (specification,
section 8.5). The resets may be asserted and released in any order and may
overlap. At power-up all three are asserted together for at least 2
``tb_clk`` cycles (12.8 ns), which covers the minimum of each, with the
clocks running. The ``tb_rst_n`` pulse at power-up is required, because it
sets the timebase's clear acknowledge, which no other reset touches. The
pins are listed in the table below.

==============  ===============================  =================  ===========================
Pin             Minimum low time                 Running clocks     Internal delay
==============  ===============================  =================  ===========================
``core_rst_n``  4 ``cfg_clk`` cycles (8 ns)      cfg_clk, core_clk  3 or 4 ``cfg_clk`` cycles
``cfg_rst_n``   4 ``cfg_clk`` cycles (8 ns)      cfg_clk, core_clk  2 or 3 ``cfg_clk`` cycles
``tb_rst_n``    2 ``tb_clk`` cycles (12.8 ns)    tb_clk             2 or 3 ``tb_clk`` cycles
==============  ===============================  =================  ===========================

A cfg reset also resets the core. After the release, the first AXI address
handshake completes at the second ``cfg_clk`` edge after the internal cfg
reset falls, and a START is accepted in the first ``cfg_clk`` cycle after the
internal core reset falls. The statistics region then writes both banks in
256 core cycles, and histogram reads wait for it. Strobes are captured again
by the later of 11 ``tb_clk`` cycles after the internal tb reset rises and 5
after it falls. A START also needs ``tb_rst_n`` released, so that its start
time can be sampled (Ports and Registers, section 8.2).

8 Measurement Sequence and Capture
==================================

A measurement is started and stopped by writes to ``CTRL``
(specification, section 8.3). With ``h`` the ``cfg_clk`` edge of the
``CTRL`` address handshake and offsets in ``core_clk`` edges, the events that
the sample and capture sides see are listed in the table below.

==========================  ==================================================================
Edge                        Event
==========================  ==================================================================
START ``h+2``               six regional gates open, measurement clear
START ``h+27``              first cycle in which a beat in the sample pin register is accepted
STOP ``h+3``                beats are refused from here on
STOP ``a+N``                last output beat, for the last beat accepted in cycle ``a``
STOP ``h+338`` or later     gates close, ``STATE`` IDLE, ``BANKS_FINAL`` 1
==========================  ==================================================================

Beats are never stalled, so the lane receiver must keep to the input
contract (specification, section 2.6). A beat presented at ``smp_*`` in
cycle ``t`` is held in the pin register in cycle ``a_b = t + 1`` and, if it is
accepted, leaves on ``dec_*`` in cycle ``a_b + N``, with ``N = 328`` core
cycles for every beat (``PARAMS`` reads it). The capture block aligns the
flags to its stored samples by this one offset. What it sees on ``dec_*`` is
listed in the table below.

====================================  ===========  =============================================
Condition                             dec_valid    ``dec_data``, ``dec_err``, ``dec_lock``
====================================  ===========  =============================================
core reset                            0            0 within 10 core cycles of ``core_rst_n``
after a START, until the first beat   0            0
output beat of accepted beat ``b``    1            decisions, error flags and lock of beat ``b``
output beat whose word was missing    1            all 0, counted in ``MISSING_WORDS``
between beats, and after a STOP       0            the last values held
====================================  ===========  =============================================

``dec_valid`` repeats the pattern of accepted beats exactly. ``dec_err`` is
checked in lock only, and ``dec_lock`` tells whether the beat was checked in
lock. After the stop the gates close with ``dec_valid`` at 0, and the
outputs keep their values until the next START.

9 Scan
======

Every flip-flop is an SDFH scan flip-flop, except the first stage of each
synchronizer. The chains are stitched in the layout, each holds flip-flops
of one clock domain, and each inverts once per flip-flop, since the SDFH has
only an inverting output (specification, section 9.5). ``scan_en`` at 1
selects the scan inputs and holds the six regional gates and the 49 local
gates of each partition open, and it must be 0 in functional mode. Shift runs at 100 MHz on all three clock pins, with the
budgets of section 5. The clock pins are held low while ``scan_en`` changes,
and all three resets are applied after shift, because the chains leave every
flip-flop in an arbitrary state. The chains are listed in the table below.
``NAME_scan.txt`` gives each chain's flops in order from ``scan_in``, and a
chain of odd length returns its bits inverted.

=========  ===================  ======  ========  ==================================
Level      Ports                Chains  Clock     Length
=========  ===================  ======  ========  ==================================
mlse_chan  ``scan_in[7:0]``     8       core_clk  874
top        ``[31:0]``           32      core_clk  874, partition ``p`` on ``[8p+7:8p]``
top        ``[37:32]``          6       core_clk  762 or 763
top        ``[38]``             1       cfg_clk   549
top        ``[39]``             1       tb_clk    152
=========  ===================  ======  ========  ==================================

The partition holds 6,992 scan flip-flops and the top 33,245 in its 40
chains (R26). The longest chain takes 874 shift cycles, 8.74 us at 100 MHz.
``make check-scan`` shifts a pseudo-random sequence through every chain of
the final netlists of both levels.

10 Open Items
=============

Both levels of release 1.2 give SIGNOFF PASS: the partition (R23, at
5517f83) and the top (R24, at 127bf08), and ``make signoff`` in a clean
checkout of tag ``v1.2`` rebuilt both to the same routed databases and
sign-off figures (R25). The open items are listed in the table below. No check of the
sign-off or of the project fails on them, so ``signoff/pending`` is empty.

===========================  =====================================================================
Item                         State
===========================  =====================================================================
Top margins                  met at every corner, hold by +5.9 ps at FF at sign-off and by
                             +4.3 ps flat at FF on the second partition's return path
                             (``u_ch1/dr_data[22]_reg`` into ``g_north_pipe[1]``), and block
                             skew 94.3 ps against 100 ps (R24): any change of the routed top
                             must be judged again
Partition hold margin        +4.8 ps at FF, at the scan inputs of engine 5's read store (R23)
Timing models                calibrated to the flat timing at the ports; within 2.8 ps of it at
                             a point that no calibration sees, but not judged for a clock port
                             with a real transition, input transitions beyond the slow point,
                             or scan shift (section 6)
SRAM views                   typical-only Liberty and no layout, so SRAM timing is an estimate
DRC and LVS                  the sign-off's rule deck ran on 36 of the partition's 160 windows
                             and 231 of the top's 1,152 with 0 violations, and the kit has no
                             LVS deck, so LVS traces metal to the cell pins (R26)
Reorder order                relies on each engine returning its words in order, asserted in
                             every testbench run, not proved
Input contract               the 64-cycle engine wait bound rests on the contract's third rule,
                             which a lane that returns at once after a link loss can break
Statistics                   a beat's events are dropped, and counted, only when the queue of
                             four beats is full, and none were dropped at a symbol error rate
                             of 1e-3 in the error-rate cases
Resets                       a very short tb reset leaves about one ``tb_clk`` cycle of margin,
                             and no strobe is captured during a timebase reset's clear
                             handshake
TARGET write                 a write in the last cycle with ``STAT_CLOCKED`` set is answered
                             OKAY but taken only when STAT next runs (Ports and Registers,
                             section 7)
Counters                     the STAT flip-flop counters are not simulated across 2^32
Mutants                      the mutant check's sample differs from run to run: six survived
                             in R24 and four in R25, each a change that no input can show
                             (specification, section 10.3)
Idle power                   leaves out the SRAMs and glitch power, so the ratio errs high
Testbench                    at most 12 runs, its own models of the two SRAM macros, and
                             expected values from the specification where the model leaves out
                             resets, the host interface, clock control and the timebase
Own checks                   each seen failing on a damaged copy of a routed database; their
                             figures on release 1.2 (R23, R24) are in the README
===========================  =====================================================================
