.. ============================================================================
.. r17_release_1.1_eco.rst
.. Functional ECO of release 1.1 on the routed release 1.0 top
.. ============================================================================

====================================
R17 Release 1.1 Functional ECO
====================================

R17 fixes a function fault of release 1.0 by an ECO on its routed top. The
start database is the top of release 1.0 (``build/top/6_final.odb``) as
``make`` rebuilds it at d31cf4e, whose sign-off gives the figures of
``runs/signoff.csv`` unchanged (setup +21.2 ps, hold +0.024 ps, SIGNOFF PASS
with 30 passed). The partition is not changed. The ECO is made by ``make
eco-route eco-final`` (``mk/eco.mk``) and judged by ``make signoff-eco``.

1 The fault
===========

A cfg reset withdraws the start-time request (specification 8.5). A request
raised in the last cycles before the reset may still be in the ``tb_clk``
synchronizer, so the ``tb_clk`` side acknowledges it after the reset. A
START written in the first cycle after the reset raised its own request at
``h+4``, before that acknowledge crossed back, and completed against it:
``INTERVAL_TIME`` and the START's bank label took the old request's time
count, from before the START.

The bench case ``cfg_reset_start`` (in ``eco/release_1.1.patch``) raises a
cfg reset of the minimum length 0 to 23 ``cfg_clk`` cycles after a START,
so that it falls in every phase of the handshake, at three START phases
against ``tb_clk`` and in 16 random trials, and writes a second START 0 to 2
cycles after the release; written at once, it is taken in the first cycle
in which a START is accepted. The trials cover all 16 phases of ``cfg_clk``
against ``tb_clk`` in 0.4 ns steps. On the release 1.0 RTL (Verilator, the
bench build of the sign-off command, with the patched bench), 8 of 88
trials failed, each with a count one below the START's own, such as::

  CHECK FAILED at 1461.2 ns (cycle 1461): INTERVAL_TIME 00a5fffffec9 for a START
  after a cfg reset 0 cycles into a START, sample due after 00a5fffffeca and by
  00a5fffffed3
  ...
  8 checks failed
  BENCH FAIL

With the fix every trial passes, and so do the other 11 runs of the bench.

2 The fix
=========

No start-time request is raised for a quiet time of 20 ``cfg_clk`` cycles
after the internal cfg reset (``sample_quiet``, five flip-flops in
``rtl/timebase.sv`` of the patch). The handshake is at rest 31.6 ns after
the withdrawal at the latest, and the first new request can rise 46 ns
after it (specification 8.5). The RTL and the bench case are
``eco/release_1.1.patch``, which ``make`` applies to a copy of ``rtl/`` and
``tb/`` in ``build/eco/src``.

3 The cone carried over
=======================

The patched RTL is synthesized by the release's own script from the patched
tree (``build/eco/1_synth.v``). ABC maps the whole design again, so the
gates of the two netlists differ far beyond the change: the registers that
change are listed in ``eco/registers.txt``, and the sign-off's equivalence
of the routed ECO with the new netlist, register by register, shows that
the list is complete. ``scripts/eco_cone.py`` takes the fan-in cones of
those registers from the new netlist back to registers and ports:

=============================  =====================================================
Item                           Count
=============================  =====================================================
Registers changed              7: ``sample_request``, ``sample_wanted`` and the 5
                               new ``sample_quiet`` flops
Cone gates                     49, of which 16 synthesis buffers are left out
Gates carried over             33 (``eco_g0`` to ``eco_g32``)
Leaves                         32 register outputs of the start database
Old cone gates removed         4 (``_43972_`` to ``_43975_``), left without a load
=============================  =====================================================

The cone of ``sample_wanted`` takes in the START decode of the host
registers, so its copy reaches back to the request address registers.

4 Placement and scan
====================

``flow/eco_patch.tcl`` cuts the D pins of the two kept registers, sweeps
the gates left without a load, creates the 33 gates and the 5 flops as
``SDFHx1_ASAP7_75t_L`` scan flops on the clock leaf and scan enable of
``u_timebase.sample_request_reg``, and puts the new flops in its chain
between it and ``u_timebase.sample_wanted_reg``. Each new cell starts at
the mean of the cells that it connects to, the 1,123 fill cells within
4 um and one row of those places are taken out, and legalization moves only
the new cells, every other cell being locked. Fill is put back in the gaps
(``ECO_FILL_*``). No start cell moved (checked by the stage and by the
sign-off's ``[frozen]`` placement), and the chain check wrote 40 chains
with 5,277 top-level scan flops.

5 Routing
=========

Only nets whose pins changed are routed, and every other wire is kept.
Three ways were tried on the routed partition before the top:

=================================================  ===============================================
Method                                             Result
=================================================  ===============================================
Incremental global route and a detailed route of   1,490 s at four threads for 20 nets whose wires
the whole level, old wires in place                were removed; 7 other nets rerouted, among them
                                                   four clock trunks
Every other net made special, its wire kept on     the router removed the wires of all 50,237 held
the net                                            nets when it wrote its result
Every other net made special with its wire         153 s; only the 20 nets changed, every other
detached, copied as special boxes, and attached    wire as before
again after the route
=================================================  ===============================================

The third is ``flow/eco_patch_route.tcl``. Two further problems showed on
the top and are handled there:

* The router crashed writing its pin access back over the access points
  stored by the release's route (``odb::dbITerm::setAccessPoint``). They
  are cleared first, and the router finds them again.
* The router takes held wires and the pin access of cells as fixed, and
  checks neither against the other. In the first trial on the top the
  sign-off found six M2 shorts and corner-spacing misses between held wires
  and the new cells' access, and a via inside a new flop (``frozen`` and
  ``routing`` failed). Held nets with shapes on M1 or M2, or vias down to
  them, over a new cell are therefore routed again with the changed nets
  (67 nets). A held wire that the router still names in a violation is
  released in a further round, each round a session of its own, since a
  second global route in one session left released nets outside their
  guides (``DRT-0218``).

=============================  ===========================================
Item                           Figure
=============================  ===========================================
Nets whose pins changed        71 (among them one ``cfg_clk`` leaf)
Held nets over the new cells   67
Released after round 1         1
Nets routed                    139
Violations after round 2       0
Stage time                     577 s at eight threads
=============================  ===========================================

6 Sign-off
==========

See section 8 for the figures, which are filled from the ECO's sign-off run.

7 Timing
========

See section 8.

8 What failed or was not checked
================================

See the end of this record.
