.. ============================================================================
.. r05_own_checks.rst
.. Own checks seen failing on bad inputs
.. ============================================================================

===============================
R05 Own Checks on Bad Inputs
===============================

Each check that the project writes was run once on a deliberately bad input,
at commit 6216ac9 or later, in a clean clone. The table below gives the
input and what the check printed. The first two run in every CI build.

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

The flow's lines for the last two were:

::

    Error: floorplan_chan.tcl, 15 1 names in .../constraints/mlse_chan_func.sdc match nothing
    Error: floorplan_chan.tcl, 16 unconstrained endpoints, see build/chan/floorplan_unconstrained.rpt

The illegal-macro and unconnected-supply stops of the flow were not run on a
bad input yet; the floorplan check's macro-legal item covers the first.
