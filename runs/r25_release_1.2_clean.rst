.. ============================================================================
.. r25_release_1.2_clean.rst
.. Release 1.2 rebuilt by make signoff from a clean checkout of its tag
.. ============================================================================

================================================
R25 Release 1.2 Rebuilt from a Clean Checkout
================================================

R23 and R24 built release 1.2 in one build folder, which was continued
through four flow changes, with every stage whose inputs had not changed
kept by its content stamp. R25 runs ``make signoff`` once in a clean clone
of tag ``v1.2`` (commit 130125e, whose flow, RTL and constraints are those
of 127bf08), with an empty ``build/`` on the otherwise idle machine of 15
cores. It started at 2026-12-29T16:17:31Z.

1 Databases against R23 and R24
===============================

Each stage's output was compared by sha256 with the same file of the build
folder of R23 and R24.

* Partition: every stage's output is the same, byte for byte, from
  synthesis to ``6_final.odb``, ``6_final.v`` and ``6_final.def``
  (``6_final.odb`` sha256 3b2bb3f897a5...), and so are its three timing
  views.
* Top: synthesis, floorplan and grid are the same. ``4_place.odb`` and
  ``5_cts.odb`` are not: the detailed placer's mirroring
  (``optimize_mirroring``) gave an HPWL of 339842.6 um after placement,
  against 339842.4 um in R23, and a third run of the placement stage on R23's
  grid database, at the same four threads, gave 339842.3 um. After the tree
  it mirrored 12,254 instances against 12,253. The shift-mode hold stage's
  output ``5_shift.odb`` is again the same, and so is every later output,
  through ``6_final.odb``, ``6_final.v`` and ``6_final.def`` (``6_final.odb``
  sha256 8862a11ebb50...). Which step of the shift stage removes the
  difference was not traced.

So the mirroring of the top's placement and tree stages does not repeat
from run to run, and release 1.2's routed databases repeated regardless.

2 Sign-off and own checks
=========================

``make signoff`` ended with exit status 0 at 2026-12-29T20:27:17Z
(``runs/excerpts/r25_clean_signoff.txt``).

* Partition: SIGNOFF PASS, 28 passed; power 25.91 mW, setup +10.2 ps at
  SS, hold +4.8 ps at FF, as in R23.
* Top: SIGNOFF PASS, 29 passed; power 154.75 mW, setup +10.1 ps at SS,
  hold +5.9 ps at FF, IR drop 0.51% on VDD and 0.50% on VSS, every slack
  of every mode and corner as in R24. Coverage 99.2% of lines and 98.7% of
  branches. The mutant check caught 29 of 30 (3 proved equivalent) and 17
  of 20 in the control logic (2 proved equivalent), as in R23, against 28
  of 30 and 16 of 20 in R24 on the same RTL and netlist; its four survivors
  (9, 90, 98 and 100) are among R24's six.
* Own checks: the 34 checks of the graph that print a result line gave
  RESULT PASS, and every other own check and bad twin of the graph passed,
  since make ended with status 0 under ``--keep-going``: clocks, flat
  timing, scan shift of both levels, gate enables, idle power, SLVT share,
  utilization and channels, the Liberty views of both levels, the hand-off
  SDC files and the hand-off views.

The clone stood outside the project's own folder, so sign-off's lock check
had no locked files to compare and was not applicable at either level; CI
compares them on every landing.

3 Time
======

The run took 4 h 9 min 46 s (14,985.9 s). The partition flow ended at
about 0 h 51 min and its sign-off at about 1 h 8 min. The top's final stage
ended at about 3 h 3 min; its sign-off waited for eight free job slots
behind eleven single-thread Liberty table sessions of the top from 3 h 3
min to about 3 h 31 min, and ended at about 4 h 10 min, the last job of the graph.
