.. ============================================================================
.. integration.rst
.. Integration notes for the hardened block
.. ============================================================================

==============================
Amakihi-BERT Integration Notes
==============================

1 Deliverables
==============

``amakihi_top`` is delivered as a hardened block with the views listed in
the table below. ``make handoff`` gathers them in ``build/handoff`` from the
routed databases, and ``make signoff`` rebuilds them from the sources.
Ports, registers and their timing are given in *Amakihi-BERT Ports and
Registers*, and the design in *Amakihi-BERT PAM4 MLSE Bit-Error Analyzer*.

=====================  ==========================================================
View                   Files
=====================  ==========================================================
Layout                 ``amakihi_top.gds``, with ``mlse_chan.gds`` inside
Abstract               ``amakihi_top.lef``
Timing models          ``amakihi_top_{SS,TT,FF}.lib``, one corner a file
Netlist                ``amakihi_top.v`` and ``mlse_chan.v``
Parasitics             ``amakihi_top.spef`` and ``mlse_chan.spef``
Constraints            ``amakihi_top_func.sdc``, ``amakihi_top_shift.sdc``
Partition views        ``mlse_chan.lef``, ``mlse_chan_{SS,TT,FF}.lib``, its SDC
=====================  ==========================================================

The SRAMs are the kit's ``fakeregfile_128x64`` and ``fakeram_256x64``, which
have a LEF and a typical-only Liberty view but no layout. Their cells are
empty in the GDS and must be replaced by real memories of the same
footprint and pins.

2 Outline, Pins and Supply
==========================

The die is 479.52 um by 239.76 um. The pins are on M4 (east and west
edges) and M5 (north and south edges), grouped by interface as listed in
section 1 of the ports document. ``core_clk`` is at the middle of the north
edge. The block routes signals on M2 to M7 and offers VDD and VSS as M9
straps at a 21.6 um pitch. Nothing of the parent may route over the block
below M8.

3 Clocks and Constraints
========================

The constraints are in ps and fF. Port budgets count from the mean clock
arrival at the block's registers (``at_mean_arrival`` of the sign-off
command's ``sdc.tcl``), so the SDC needs that file, or its numbers, in the
parent's flow. The budgets and the drive and load assumed at every port are
listed in the table below.

==================  ===========  ===========  ================================
Ports               Clock        Budget ns    Notes
==================  ===========  ===========  ================================
``smp_*``           core_clk     0.4 in       west edge
``dec_*``           core_clk     0.45 out     east edge
``s_axi_*, irq``    cfg_clk      1.1          north edge
``tb_strobe, tb_time``  tb_clk   3.2 in       north edge
``scan_*``          scan_clk     30% of 10    shift mode
all                 ...          ...          BUFx4 driver, 5 fF load
==================  ===========  ===========  ================================

``cfg_clk`` must rise with every second ``core_clk`` edge, from the same
PLL. ``tb_clk`` is asynchronous. In shift mode one 100 MHz scan clock drives
all three clock pins and ``scan_en`` is 1. The clock pins are held low while
``scan_en`` changes, and all three resets are applied after shift, because
the chains leave every flip-flop in an arbitrary state.

4 Measured Clock Figures
========================

The figures below were measured on the routed databases of runs R08 and R09
at SS with extracted parasitics (``make check-clocks``, flat across the
hierarchy). They are the hand-off values of the current layout, which does
not yet meet every target (section 5).

=============================================  ==============  ===========
Figure                                         Measured        Target
=============================================  ==============  ===========
Trunk latency, ``core_clk`` pin to the gates   36.8 to 37.1 ps 100 ps
Spread of the six gate arrivals                0.3 ps          25 ps
Core insertion delay, mean                     470.5 ps
Core insertion delay, maximum                  701.4 ps        590 ps
Skew across the block                          304.8 ps        100 ps
Skew within a partition                        27.9 ps         80 ps
``cfg_clk`` mean insertion                     469.2 ps        core mean
``tb_clk`` mean insertion                      472.5 ps        core mean
Gate-enable setup slack, worst of six          +269.5 ps       0
Gate-enable hold slack, worst of six           +504.6 ps       0
=============================================  ==============  ===========

The maximum insertion and the block skew come from the DIST tree, one of
whose leaves is driven with a 381 ps input slew at SS. The gate enables
launch from ``cfg_clk`` registers whose clock arrives about 450 ps after the
gates' (section 9.3 of the specification), which leaves the enable path the
slack given above (``build/top/6_final_func_SS.timing.rpt``).

5 Known Limitations
===================

The block is not signed off. The partition passes its sign-off on its own
(run record R08). The open items of the top, with their figures, are listed
in ``signoff/pending`` and in the README. Hold at the top was repaired only
before routing, setup misses by 32.6 ps at SS, the static drop of the top's
grid is over its 1% share, and the DIST tree breaks the insertion and skew
targets.
