.. ============================================================================
.. r08_partition_signoff.rst
.. Sign-off of the routed partition
.. ============================================================================

===============================
R08 Partition Sign-off
===============================

The partition was rebuilt from synthesis with the fixes of R07 (``make
chan-final chan-abstract``, 8 threads) and judged by ``signoff run
signoff/mlse_chan.toml --record``. The verdict was:

::

    SIGNOFF PASS mlse_chan: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The checks and their verdicts are kept in ``excerpts/mlse_chan_signoff.txt``
and the recorded figures in ``signoff.csv``. The main figures are listed in
the table below.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
Setup slack, worst of modes, corners  +102 ps
Hold slack, worst of modes, corners   +7.0 ps (FF)
Static IR drop                        0.62% on VSS, 0.61% on VDD (limit 2%)
Power, nominal workload at SS         29.2 mW (19.1 internal, 4.2 switching, 1.1 leakage)
Clock-pin slew at TT                  42.0 ps (limit 60 ps)
Port register skew at SS              7.2 ps (limit 50 ps)
Cells at synthesis                    47,824
Cell area, routed                     7,046 um^2 of a 15,262 um^2 core
Wire length                           253,886 um
DRC                                   no marker outside the rules that stock blocks break
====================================  ==========================================

The project's own checks on the same database gave the following
(``make check-clocks-chan``, ``scripts/scan_shift.sh chan``): the tree from
the ``core_clk`` pin reaches all 7,016 sinks within 253.2 ps at SS, with
27.9 ps of skew (limit 80 ps), no clock gate inside the partition, and the
worst clock slew 75.5 ps at SS, at the root buffer's input. The SDC sets no
clock-path slew limit, so that slew has no verdict. All eight chains shift
876 bits with odd parity and the reported order.

The DRC deck ran on 36 of the die's 180 windows, as the command chooses.
The sample SRAMs have no layout, so DRC and LVS take them as their LEF pins.
