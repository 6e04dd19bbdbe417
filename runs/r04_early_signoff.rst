.. ============================================================================
.. r04_early_signoff.rst
.. Early sign-off of constraints and taps
.. ============================================================================

==========================
R04 Early Sign-off Runs
==========================

``signoff run --early`` judged the committed SDC and the taps of both levels
in every mode and corner, with ideal clocks.

The first run of the top failed before any path was read:

::

    ERROR sdc          0 of 1 items passed, 1 s
            error run: a macro's lib has no entry for TT, typical or typical

The partition abstract had one Liberty view. The abstract stage now writes one
view per corner (SS, TT, FF), each in an OpenROAD session of its own, so that
no view takes another corner's delays. The runs then gave the verdicts in the
table below.

==============================  ===============  ==========================================
Run                             Verdict          Items that pass
==============================  ===============  ==========================================
mlse_chan, placed database      SIGNOFF PARTIAL  lock, placement, exceptions, constrained, sdc
amakihi_top, synthesized        SIGNOFF PARTIAL  lock, exceptions, constrained, sdc
==============================  ===============  ==========================================

The partition run timed 28,648 endpoints with two exceptions; the top run
timed 13,980 endpoints with eight exceptions covering 302 endpoints (the
reset synchronizer inputs and the timebase crossing).
