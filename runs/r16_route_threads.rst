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
compares the partition's detailed route of one global-route database at four
and at eight threads.

Method
======

The partition was rebuilt from an empty ``build/`` at d31cf4e up to its
global route (``build/chan/5_groute.odb``). The make target routed it at
eight threads (``flow/route.tcl``, ``THREADS=8``), and a copy of the same
global-route database was routed at four threads in a folder of its own, by
the same script, at the same time. The written databases were compared, the
DEF was written from each by ``write_def``, and the four-thread database was
taken through ``flow/final.tcl`` and the GDS stream of the Makefile like the
make target's.

Results
=======

The outputs of the two routes are compared in the table below.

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

Conclusion
==========

The detailed router's result does not depend on the thread count on the
partition, so both detailed routes run at eight threads
(``CHAN_ROUTE_THREADS`` and ``TOP_ROUTE_THREADS`` in the Makefile). The top's
own route was compared in the same way in section 5.

Not checked
===========

Other stages were not compared across thread counts. The global placer and
the repair steps use threads in their own way, so their counts stay as in
release 1.0.
