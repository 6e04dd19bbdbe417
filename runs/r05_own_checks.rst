.. ============================================================================
.. r05_own_checks.rst
.. Own checks seen failing on bad inputs
.. ============================================================================

===============================
R05 Own Checks on Bad Inputs
===============================

Each check that the project writes was run once on a deliberately bad input.
The first four were run at commit 6216ac9 or later in a clean clone, the
others at commit a58a455 or later. The table below gives the input and what
the check printed. The floorplan check and the reset simulation run in every
CI build.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad input
     - Result
   * - Floorplan check (``make chan-check``)
     - one SRAM turned R180, ``sw_data[0]`` moved to the north edge
     - FAIL on macro-legal, macro-orient, keep-out and pin-sides
   * - Four-state reset simulation
     - resets released at time zero (``+no_reset``)
     - RESET X FAIL, 600 cycles with an unknown output
   * - SDC names at the floorplan stage
     - ``set_false_path -from`` a port that does not exist
     - stage stopped, one name matches nothing
   * - Unconstrained endpoints at the floorplan stage
     - output delays removed from the partition SDC
     - stage stopped, 16 unconstrained endpoints

   * - Scan shift simulation (``make check-scan-bad``)
     - partition netlist with one SI rewired so that a flip-flop drops out
     - FAIL, 509 of 940 bits wrong, output fits length 875 with odd parity
   * - Scan shift simulation
     - two chain heads swapped, one SI tied low, a flip-flop moved to
       another chain (``--damage swap``, ``break``, ``extra``)
     - FAIL on every damaged chain
   * - Scan stitching
     - one scan flip-flop left out (``LEAVE_OUT=1 scripts/scan_stitch.tcl``)
     - stopped, "scan flops in no chain: 1"
   * - Clock check (``make check-clocks-bad``)
     - partition SPEF with 1 pF added to a leaf clock net
     - FAIL on tree insertion (1038.0 ps) and skew (733.5 ps)
   * - Clock check
     - top netlist with one flip-flop clock moved to the ungated trunk
     - FAIL, 32024 of 32025 sinks behind exactly one gate
   * - Clock check
     - clock-path slew limit of 20 ps added to the SDC
     - FAIL, worst tree pin 104.1 ps
   * - Clock check
     - a missing SPEF file
     - stopped, cannot read the file
   * - Flat timing (``make check-flat-bad``)
     - the partition SPEF with the added clock load
     - FAIL, hold slack -726.4 ps at SS
   * - SLVT share (``make check-vt-bad``)
     - partition copy with every LVT cell swapped to SLVT
     - FAIL, SLVT 88.99% of 207,222 cells
   * - Utilization and channels (``make check-utilization-bad``)
     - top copy with ``u_ch3`` moved 3.24 um east
     - FAIL, channel of 14.016 um
   * - Idle power (``make check-power-bad``)
     - stopped-state activity with ``u_ch2`` taken from the full-load run
     - FAIL on the gated-clock rule and at 15.98% of full load

The scan, clock, flat-timing, SLVT, utilization and power checks were shown
failing on trial databases built from the placed levels of R02 and R03 (a
trial tree, placement parasitics), before the routed databases existed.
Each ``-bad`` target passes only when its check fails with the expected line,
and ``make signoff`` runs them all again on the routed levels.

The flow's lines for the SDC and endpoint cases were:

::

    Error: floorplan_chan.tcl, 15 1 names in .../constraints/mlse_chan_func.sdc match nothing
    Error: floorplan_chan.tcl, 16 unconstrained endpoints, see build/chan/floorplan_unconstrained.rpt

The illegal-macro and unconnected-supply stops of the flow were not run on a
bad input yet; the floorplan check's macro-legal item covers the first.
