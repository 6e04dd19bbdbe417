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

The third is ``flow/eco_patch_route.tcl``. Three further problems showed on
the top:

* The router crashed writing its pin access back over the access points
  stored by the release's route (``odb::dbITerm::setAccessPoint``). They
  are cleared first, and the router finds them again.
* A second global route in one session left the released nets' pins
  outside their guides (``DRT-0218``), so each round of the held route, in
  which a held net that the router names in a violation is released, is a
  session of its own.
* The router takes held wires and the pin access of cells as fixed and
  checks neither against the other, and checks no corner spacing against
  held wires. The first trial on the top (71 changed nets and 3 released
  neighbours) passed the router's own check, and sign-off found five
  shorts, among them a held via inside a new flop and held M2 wires across
  the new cells' access, and 8 corner-spacing misses on M2 and M3
  (``routing`` and ``lvs`` failed). A second trial also routed the 67 held
  nets with M1 or M2 shapes over the new cells: LVS passed, but 42
  corner-spacing misses remained, each between a routed and a held net,
  and hold at FF missed by 0.206 ps on ``u_valid_delay.quiet[2]_reg`` to
  ``u_valid_delay.in_flight[7]_reg/SI``, a scan path of release 1.0 that no
  changed net touches, whose launch clock came 0.2 ps earlier than in
  release 1.0: the rerouted neighbours moved the coupling of its nets.
* A last detailed route of the whole top with the fill in place kept 430
  violations through every pass (the release routes the top before its
  fill). With the fill taken out, it ended with 0 violations (third run,
  section 6), but it rerouted about 170 nets beyond the held route's 74,
  and the goal on nets rerouted failed.

The last detailed route of the whole top is therefore replaced by the
router's own rule check (``drt::check_drc``), which judges held and routed
wires and the cells' pin access alike. ``flow/eco_drc.tcl`` runs it once
over the released top (``build/eco/top/start_drc.rpt``: 390 markers, 263 of
them end-of-line keep-outs, 354 naming one net only, which sign-off's own
rule deck passes in release 1.0). Each round of ``flow/eco_patch_route.tcl``
is then two sessions: a held route of its nets (a held net newly named in
this round gets its wire removed and its guides cleared), and a rule check
with every wire back in place, over the routed nets' wires and 5 um
around. A marker of the check that the released top has (same type,
sources and layer, overlapping box; ``flow/eco_markers.tcl``) is old. A new
marker between two objects names the held nets that the next round routes
as well; a new marker within one net is listed in ``*_same_net_N.rpt`` and
left to sign-off's rule deck, since the released top has 354 of that kind
and passes. A round fails if its new markers name only nets that it routed
itself, and the stage fails after six rounds. In the clean-checkout run at
7951052 (``build/eco/top/patch_route.log``; the same figures as a run at
the same commit before it):

=====  ===========  =================================  ==========================================
Round  Nets routed  New markers between two objects    Held nets named, routed in the next round
=====  ===========  =================================  ==========================================
1      71           19 (11 shorts, 8 corner spacings)  14
2      85           6 corner spacings                  6
3      91           2 corner spacings                  2
4      93           0                                  0 (3 end-of-line keep-outs within one net)
=====  ===========  =================================  ==========================================

The four rounds took 2,032 s at eight threads, beside the top's sign-off.
``flow/eco_finish.tcl`` then runs the rule check over the whole top and
fails on any new marker between two objects, an antenna miss, a supply
connection or a placement fault. On the first round's database, whose 19
new markers the next rounds removed, it failed as it should
(``runs/excerpts/eco_finish_bad.txt``).

The stages of the ECO are therefore:

==========================  ===============================================================
Stage                       Work
==========================  ===============================================================
``start_drc.rpt``           the rule check of the released top (``flow/eco_drc.tcl``)
``7_patch.odb``             cones, flops, scan chain and placement (``flow/eco_patch.tcl``)
``7_route.odb``             the changed nets routed with every other wire held, in rounds
                            with a rule check after each (``flow/eco_patch_route.tcl``)
``8_hold.odb``              a buffer before each flip-flop input with less than 2 ps of hold
                            slack at FF (``flow/eco_hold.tcl``)
``8_route.odb``             the hold buffers' nets routed alike
``6_final.odb``             the rule check of the whole top against the released top's
                            markers, antennas, supplies and placement (``flow/eco_finish.tcl``)
==========================  ===============================================================

6 Sign-off
==========

The sign-off runs of the ECO configuration (``signoff/amakihi_top_eco.toml``,
the top's locked limits, ``[frozen]`` on the routed release 1.0 top, goals
written before the first run: no start cell moved, at most 80 cells added
and 150 nets rerouted) are compared in the table below.

==========================  ===========================================  ===========================================
Check                       First trial                                  Second trial
==========================  ===========================================  ===========================================
Nets routed                 74 (71 changed, 3 released)                  139 (71 changed, 67 over the new cells, 1)
``frozen``                  FAIL: 4 removed gates not excepted, two      PASS (placement: the 4 removed gates;
                            except patterns matching no change           clock tree: the 5 new flops)
``routing``                 FAIL: 5 shorts, 8 corner-spacing misses      FAIL: 42 corner-spacing misses
``lvs``                     FAIL: 2 shorts                               PASS
``slack``                   PASS                                         FAIL: hold at FF -0.206 ps (section 5)
``bench``, ``gatesim``      PASS (``cfg_reset_start`` on the netlists)   PASS
``equiv``, ``crossings``    PASS                                         PASS
``drc``                     not reached                                  stopped before its end
==========================  ===========================================  ===========================================

The flow that followed (held route, hold buffers, held route, last detailed
route with every wire in place) was run once with the held nets' global
route lost: the last route kept six M2 shorts around the new flops
(``9_route_drc.rpt``). With the global route given back, the third run
routed 71 changed nets and 3 released neighbours with the others held, put
one hold buffer before ``u_valid_delay.in_flight[7]_reg/SI``, routed its 2
nets, and the last detailed route went from 430 violations (spacing
between clock nets and the rails on M1 and M2, which it reads with the
clock nets' non-default rule) to 0 in eight passes (1,626 s at eight
threads). Its sign-off (flow of 7e3ce87) gave SIGNOFF FAIL on one goal: 248
nets rerouted, against the ceiling of 150 written before the first run; the
other 30 checks passed, with setup +23.7 ps and hold +3.2 ps.

The fourth run is the flow of 7951052 (section 5: rounds of held routes
with the rule check after each, and the whole-top check in place of the
last detailed route), made by the clean-checkout ``make signoff`` at that
commit, which rebuilt release 1.0 first. Its sign-off gave SIGNOFF PASS
with 30 passed (``runs/excerpts/amakihi_top_eco.txt``;
``build/eco/signoff/report.json``):

==========================  ===============================================================
Check or figure             Fourth run
==========================  ===============================================================
Nets rerouted               99 (goal: at most 150): the 93 nets of the patch's four rounds,
                            the 2 of the hold buffer, and those that sign-off counts beside
                            them
Cells                       39 added (33 cone gates, 5 flops, 1 hold buffer), 4 removed,
                            0 moved, 0 resized (goals: at most 80 added, none moved)
``frozen``                  PASS: ports, pins, pin order, outline, placement (the 4 removed
                            gates excepted) and clock tree (the 5 new flops excepted)
``routing``, ``drc``        PASS: no routing violation; the deck's judged rules clean on its
                            231 windows
``lvs``                     PASS
``slack``                   PASS: setup +18.5 ps (func, SS), hold +3.4 ps (FF), both modes
``gatesim``, ``bench``      PASS: ``cfg_reset_start`` among the bench runs on the RTL and in
                            the gate-level simulation of the ECO netlist
``equiv``, ``rtl``          PASS against the resynthesized patched RTL
``mutants``                 PASS with 6 survivors: release 1.0's 5 and number 101, which release
                            1.0's run proves equivalent (section 7)
``ir``, ``power``           PASS; power 170.84 mW
==========================  ===============================================================

Timing before and after, at SS, TT and FF in both modes, from the two
sign-off reports of the same clean-checkout run
(``runs/eco_timing_release_1.1.rst``, ``make eco-timing``):

=====  ======  =====  ===========  ===========
Mode   Corner  Check  Release 1.0  Release 1.1
=====  ======  =====  ===========  ===========
func   SS      setup  +21.2 ps     +18.5 ps
func   FF      hold   +0.024 ps    +3.4 ps
func   SS      hold   +23.3 ps     +23.4 ps
shift  FF      hold   +0.024 ps    +3.4 ps
=====  ======  =====  ===========  ===========

Hold at FF was judged again and is met by 3.4 ps, against 0.024 ps in
release 1.0: the hold buffer before ``u_valid_delay.in_flight[7]_reg/SI``
takes the path that the reroutes moved (section 5), and the path that held
release 1.0 at 0.024 ps gained with it. Setup at SS lost 2.7 ps: the worst
path is now ``active_bank_reg`` (``core_clk``) to ``bank_time[33]_reg``
(``cfg_clk``), +18.5 ps, a path of release 1.0 whose worst end was
``bank_time[51]_reg`` at +21.2 ps. It has no ECO cell on it; which changed
load or coupling slowed it was not traced.

7 What failed or was not checked
================================

* Three trials failed before the fourth run passed (sections 5 and 6):
  the first two on routing and LVS, the third on nets rerouted (248).
* The ECO's own rule check judges only markers between two objects; the
  three new markers within one net (end-of-line keep-outs on ``net5380``,
  ``9_same_net_drc.rpt``) are left to sign-off's rule deck, which passed.
  The deck runs on 231 of the die's 1,152 windows, as for release 1.0.
* The registers that change are listed by hand (``eco/registers.txt``);
  the sign-off's equivalence is the proof that the list is complete, and
  it passed. ``make eco-bad`` gives the cone extraction a register list
  without the new flops, which it refuses ("new register
  u_timebase.sample_quiet[0]_reg is not listed as changed").
* The cause of the 2.7 ps of setup lost at SS was not traced (section 6).
* The ECO's mutant run has one survivor more than release 1.0's in the same
  clean-checkout run: number 101, ``u_ch0.clear`` stuck at 0 in
  ``rtl/engine_pack.sv`` line 48 (the logic of
  ``u_ch0.g_engine[0].u_engine.u_pack.decision_valid``). Release 1.0's run
  proves it equivalent (``mutants.csv``: ``equivalent``), so no input can
  show it; in the ECO's run that proof was not decided, and the mutant
  counts as a survivor. The patch leaves ``rtl/engine_pack.sv`` unchanged.
  The check passed within its limit. A second sign-off run of the ECO on
  the same databases (below) proved it equivalent, with survivors 10, 90,
  102 and 105 (96.7%); whether the proof is decided depends on the run,
  not on the design.
* The ECO's calibrated views were written inside the clean-checkout
  ``make signoff`` (7 h 16 min into it). Its own checks, its Liberty check,
  the hand-off SDC check and ``make handoff`` had not finished when the
  run's machine slot ended. In the same clone and ``build/``, a second
  ``make signoff`` kept every finished stage and re-ran the partition's
  sign-off (SIGNOFF PASS); it was stopped to free the machine, and the
  targets still open ran by their own recipes in one make of 15 slots:
  the ECO's sign-off again (SIGNOFF PASS, 30 passed, the same slack,
  power and goal figures), the checks of ``make eco-checks`` side by side
  (all PASS), then ``make handoff`` (36 files). Verdict and result lines:
  ``runs/excerpts/amakihi_top_eco.txt``; figures: *Amakihi-BERT Release
  Notes*, section 3.2.
