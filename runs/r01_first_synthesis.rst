.. ============================================================================
.. r01_first_synthesis.rst
.. First synthesis of both levels and the engine count
.. ============================================================================

==========================
R01 First Synthesis, E = 8
==========================

The first synthesis of the full-size RTL (``make chan-synth top-synth``, Yosys
with the ASAP7 SS libraries, flat mapping of each level, SRAMs and the
partition as black boxes) gave the counts in the table below.

=========================  =========  ==========  ============
Level                      Cells      Area um^2   Flip-flops
=========================  =========  ==========  ============
mlse_chan (E = 8)          47,828     6,319       about 7,000
amakihi_top, own logic     22,928     3,060       4,633
=========================  =========  ==========  ============

The engines are about 80% of the partition: one engine synthesized alone is
4,573 cells (engine_acs 2,388, engine_branch 1,722, engine_pack 350), so eight
take about 36,600. The shadow and active target sets are 192 of the engine's
620 flip-flops. The feed, with three 48-bit words per engine, is 6,922 cells.

The plan counted 24,000 cells per partition. E cannot go below 8 at
26.5625 GBd (specification 2.6), so E = 8 is the count nearest the plan, and
E = 9 or 10 would only add engines. The partition and die outline are derived
from these counts instead (specification 9). Both counts lie within the
sign-off size bar (1.5 times 48,000 and 28,000 cells).

Unchecked: the counts of E = 6, 9 and 10 were taken only from unit synthesis
of the partition shell, not from the flow.
