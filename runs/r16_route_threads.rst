.. ============================================================================
.. r16_route_threads.rst
.. Detailed route at four and eight threads
.. ============================================================================

=================================
R16 Detailed Route Thread Counts
=================================

Purpose
=======

The two detailed routes are the longest stages of a build from an empty
``build/``, and both ran at four threads in release 1.0. A routed database
repeats exactly only at a fixed thread count, so a higher count may be used
only if the router gives the same result at both counts. This record
compares the detailed route of one global-route database at four and at
eight threads, on the partition and on the top.

Method
======

Both levels were rebuilt from an empty ``build/`` at d31cf4e. The make
target routed each global-route database (``build/chan/5_groute.odb`` and
``build/top/5_groute.odb``) at eight threads (``flow/route.tcl``,
``THREADS=8``), and a copy of the same database was routed at four threads
in a folder of its own, by the same script, at the same time. The written databases were compared, and the DEF was written from each
by ``write_def``. The partition's four-thread database was also taken
through ``flow/final.tcl`` and the GDS stream of the Makefile like the make
target's. The top's route ends at ``5_route.odb``, before its repair stages.

Results
=======

The outputs of the partition's two routes are compared in the table below.

================================  ==========================  ==========================
File                              Four threads                Eight threads
================================  ==========================  ==========================
``6_final.odb`` (sha256)          ``43ee7cc9...3564483``      ``43ee7cc9...3564483``
DEF of ``write_def`` (sha256)     ``94c5c59d...2e20bfa``      ``94c5c59d...2e20bfa``
``6_final.def`` of ``final.tcl``  identical (``cmp``)         identical
``6_final.gds``                   64,633,562 bytes            64,633,562 bytes
Route time                        2,357.6 s                   1,090.8 s
Peak memory                       15.2 GB                     16.1 GB
================================  ==========================  ==========================

The two GDS files differ only in the creation and modification dates of the
library and structure headers (``cmp -l`` lists date bytes alone), and
KLayout's ``strmcmp`` finds no difference between them. Both routes ran side
by side on the same machine, so the times are those of a loaded machine.

The outputs of the top's two routes are compared in the table below.

================================  ==========================  ==========================
File                              Four threads                Eight threads
================================  ==========================  ==========================
``5_route.odb`` (sha256)          ``6e194d2a...4c301ee05``    ``6e194d2a...4c301ee05``
DEF of ``write_def`` (sha256)     ``0a1642ba...78a6fcfdee``   ``0a1642ba...78a6fcfdee``
Route time                        3,409.9 s                   1,694.9 s
Peak memory                       13.5 GB                     14.6 GB
================================  ==========================  ==========================

Conclusion
==========

The detailed router's result does not depend on the thread count on either
level, so both detailed routes run at eight threads (``CHAN_ROUTE_THREADS``
and ``TOP_ROUTE_THREADS`` in the Makefile).

Not checked
===========

Other stages were not compared across thread counts. The global placer and
the repair steps use threads in their own way, so their counts stay as in
release 1.0.
