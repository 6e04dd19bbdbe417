.. ============================================================================
.. r21_top_flow.rst
.. Top flow changes for release 1.2 power, to global route
.. ============================================================================

======================
R21 Top Flow for Power
======================

Release 1.1's top draws 170.84 mW on the workload, and release 1.2 must
stay within 162.3 mW. R21 rebuilds the top to global route with four flow
changes and compares it with the unchanged flow on the same release 1.1
partition (built from f76a46d). Neither top was routed in detail. The
partition build was copied into ``build/chan`` and kept from being rebuilt
from the gated RTL by naming its outputs as old on the command line::

    make -o build/chan/mlse_chan.lef -o build/chan/mlse_chan_SS.lib \
      -o build/chan/mlse_chan_FF.lib -o build/chan/mlse_chan_TT.lib \
      -o build/chan/mlse_chan_latency_SS.txt -o build/chan/mlse_chan_latency_range_SS.txt \
      -o build/chan/views/mlse_chan_SS.lib -o build/chan/views/mlse_chan_FF.lib \
      -o build/chan/views/mlse_chan_TT.lib build/top/5_groute.odb

The top netlist is the same, byte for byte, in both builds. The unchanged
flow ran at f76a46d, whose top scripts equal those of 9fffcf4.

1 Causes
========

* Hold cells. The unchanged flow ends global route with 2,971 BUFx2 hold
  buffers, and the routed-top repair added 1,228 more at the ports and
  partition pins in R15, with a 50 ps margin. That margin covered the
  partition models as written, which are optimistic by up to 24.3 ps at
  the partition pins (R15), and the port budgets' reference register.
* Clock cells. Below each of the 46 DIST and STAT cluster buffers the tree
  builder grew three levels of BUFx8 and BUFx12, 522 buffers in all, for
  about 120 sinks each.

2 Changes
=========

* Every top stage reads the calibrated views (626bace).
* The DIST and STAT cluster buffer is a BUFx8 and drives one level of
  leaf buffers, sized by group (76c7d77, specification 9.3).
* Hold repair may take the HB1xp67 to HB4xp67 delay cells (64f2ecd).
* The boundary margin is derived from the measured residual, 23 ps in
  place of 50 ps (a580a08, specification 9.6).
* The mirrored partitions' start follows the LEF's width (ed64ee2). With
  83.376 um it is 24 nm, as before, so the floorplan is unchanged.

3 Results
=========

The figures below come from ``scripts/top_stage_figures.tcl`` on each
``5_groute.odb`` (global-route parasitics, SS unless stated, both databases
read with the calibrated views). Power is OpenSTA's at TT with its default
activity (0.1 at the inputs), not the workload's, and counts the top's own
cells only.

=================================  ==============  ==============
Figure                             Unchanged flow  R21
=================================  ==============  ==============
Cells (taps and blocks aside)      30,940          29,293
Clock cells                        665             421
of them BUFx12                     602             43
Cluster and root delay stages      178             179
Hold cells                         2,971 BUFx2     1,632 HB4xp67, 6 BUF
Core insertion                     454.0 ps        452.0 ps
Core skew                          57.5 ps         65.3 ps
Clock-pin slew, worst corner       58.4 ps         58.8 ps
Setup SS / FF                      -133.1 / -8.5   -61.5 / +72.5 ps
Hold SS / FF                       +15.4 / +11.4   +15.1 / +13.5 ps
Clock cells, power                 5.887 mW        3.611 mW
Hold cells, power                  0.671 mW        0.408 mW
Registers, power                   11.573 mW       12.107 mW
Other logic, power                 21.754 mW       23.957 mW
Top with SRAMs, power              83.476 mW       83.380 mW
=================================  ==============  ==============

The worst setup path of both is ``smp_valid`` to ``u_ingress.pin_valid_reg``,
which the routed-top repair has met since R10. After the tree, R21 held
882 hold cells against 1,796, and its regional gates arrived within 0.3 ps
(``5_cts.balance.rpt``, 33.6 to 33.9 ps). On R21 the sign-off-style view
sessions put the ``core_clk`` port registers at most 17.1 ps (SS) and
25.0 ps (FF) from the mean arrival, against the 50 ps limit.

``make top-boundary-hold BOUNDARY_MODES=func`` on R21's global route gave::

    flat func    FF          607         10.9  beat_data[12]_reg/D
    flat func    SS          342         13.0  u_reorder.return_block[21]_reg/D
    view func    FF          712          5.4  u_host_axi.state[0]_reg/D
    view func    SS          350          6.4  s_axi_rvalid_reg/D
    INFO  required boundary margin: 13 + hold margin 10 = 23 ps, declared 50 ps

The margin was then set to 23 ps. A flow session on the models as written
read 20.1 ps and needed 31 ps, which the check rejected.

The clock cells save 2.3 mW and the hold cells 0.26 mW at this activity,
but the registers draw 0.53 mW more, likely from the slower clock edges of
the smaller leaf buffers, and the other logic 2.2 mW more, for a net
saving of 0.1 mW. The rise in the other logic is not explained yet.

4 Not run
=========

* Detailed routing, the routed-top repair and sign-off of either top, so
  the boundary margin of 23 ps has not met a routed database.
* The workload activity (``make check-power`` at a trial stage). Every power
  figure above is an estimate at default activity.
* The shift-mode sessions of ``make top-boundary-hold`` and the make form
  of ``top-boundary-hold-bad`` (its comparison was run by hand on the same
  tables).
* Clock-pin slew at TT, regional gate spread after global route (the
  figures script matched the enable registers too), and a floorplan with a
  narrower partition LEF.
* Each change alone: the four changes were judged together against the
  unchanged flow.
