.. ============================================================================
.. r15_timing_views.rst
.. Calibrated timing views of the R15 databases
.. ============================================================================

===========================
R15 Calibrated Timing Views
===========================

Purpose
=======

The Liberty check (``make check-liberty``) failed on the models of both
levels of R15: the partition's missed the flat timing at its ports by up
to 24.3 ps at SS, the top's by up to 60.0 ps, optimistic for setup and hold.
This record covers the views that replace them. The routed databases of
R15 are unchanged: the partition of 4ba6a91 and the top of flow 8596bc9.

Causes
======

Read on the partition at SS with OpenSTA, from the routed netlist and SPEF
and from the model as written:

- ``write_timing_model`` writes no derate into any arc. A parent derates
  delay arcs but not setup and hold arcs, so every constraint lacked the 5%
  derate of the partition's own paths (13.6 to 20.8 ps at SS).
- The clock to output has one arc. Without any derate, ``dr_block[0]``
  leaves its pin at 350.2 ps late and 332.9 ps early flat, since early and
  late take the smaller and larger of the cells' rise and fall pin
  capacitances; one arc under a 0.95 and 1.05 derate cannot give both. No
  single value is within 5 ps of both.
- Two timing groups of one kind between the same pins are not both kept:
  the Liberty reader used the first and dropped the second without a
  message. An internal pin that the clock reaches with no delay, with a
  combinational arc from it to the output, is read as a parallel path, and
  the early analysis takes it.
- The clock-tree arcs of the model (``min_clock_tree_path``,
  ``max_clock_tree_path``) change nothing with propagated clocks; a session
  with an ideal clock subtracts the minimum as "macro clock tree delay".
- The setup and hold arcs are single values. With the constraints' driving
  cell on the inputs, the flat setup moved by up to 6.5 ps against the
  model calibrated at ideal inputs.

Changes
=======

Commits f912c3c and b933ff6:

- ``scripts/calibrate_liberty.py`` writes each level's views in
  ``build/LEVEL/views`` from the models as written and two sessions of
  ``scripts/liberty_check.tcl`` (flat and model) at each corner and each of
  three points: ideal inputs, the constraints' ``BUFx4_ASAP7_75t_L`` (sdc)
  and ``HB1xp67_ASAP7_75t_L`` (slow). Constraints become tables in the input
  transition, clock-to-output tables are moved by the late difference over
  1.05, and each output gets a parallel early arc through an internal pin.
- Sign-off of the top (``signoff/amakihi_top.toml``), the top's abstract
  and the hand-off read the calibrated views. The top's flow stages read the
  models as written, so the R15 databases stay as they are.
- ``scripts/liberty_check.tcl`` takes a point (``POINT``), and the check
  runs at the ideal point and at a weak point, ``BUFx2_ASAP7_75t_L`` on the
  inputs and four times the output load, which no calibration sees.

Trials
======

A first calibration at the ideal point alone passed there and at SS missed
the setup of 13 partition inputs at the sdc point by up to 6.5 ps. A second
with the ideal and sdc points passed the partition within 1.4 ps at the
weak point, and missed one figure of the top: ``scan_in[25]`` setup, rise,
by 5.4 ps at SS. Its pin loads 19.4 fF, so the weak driver gives it 116 ps
of transition, against 64 ps at the sdc point, and the two-point table's
extrapolation ran short. The slow point was added for it.

Results
=======

``make check-liberty`` on the views of b933ff6 (build of the R15
databases), largest difference of each figure, model less flat, at the weak
point; every figure at the ideal point differs by 0.0 ps:

========================  ============  ============  ============  ============
Figure                    Partition SS  Partition FF  Top SS        Top FF
========================  ============  ============  ============  ============
Setup                     -1.1 to +0.2  -0.3 to +0.1  -1.2 to +2.3  -0.3 to +2.5
Hold                      -0.4 to +0.9  -0.2 to +0.2  -2.1 to +1.1  -2.2 to +0.3
Clock to output, late     -1.4 to -0.6  -1.4 to -0.6  -1.5 to -0.7  -1.4 to -0.7
Clock to output, early    -1.3 to -0.5  -1.3 to -0.5  -1.3 to -0.7  -1.3 to -0.6
Result                    PASS          PASS          PASS          PASS
========================  ============  ============  ============  ============

``make check-liberty-bad`` scales the late clock-to-output arc of
``dr_valid`` in the partition's SS view by 1.5. The check named it with a
difference of +171.6 ps and passed the twin.

The views built in a clean clone of the repository from the partition that
it rebuilt (*Amakihi-BERT Release Notes*, section 2.3) are identical, byte
for byte, to the partition's views above.

Sign-off of the top reads the calibrated views of the partition since
f912c3c. On the R15 databases with the views of b933ff6, ``signoff run
signoff/amakihi_top.toml --record`` gave SIGNOFF PASS, 29 passed, with
every figure of ``runs/signoff.csv`` unchanged (setup +21.2 ps, hold
+0.024 ps at FF, 170.84 mW), and ``--release`` gave SIGNOFF PASS, 30
passed. A first run with the views of the ideal-point calibration gave the
same figures. The worst paths lie in the top's own logic, away from the
partition pins.

Open
====

- The top's flow stages read the partition's models as written, which are
  optimistic by up to 24.3 ps at the partition's pins. Moving them onto the
  calibrated views rebuilds every top stage after synthesis.
- The views are not judged with a real transition at the clock port, with
  input transitions far beyond the slow point's, or in shift mode.
