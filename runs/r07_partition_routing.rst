.. ============================================================================
.. r07_partition_routing.rst
.. First routing runs of the partition
.. ============================================================================

===============================
R07 Partition Routing
===============================

The placed partition of R02 was taken through the new stages (scan chains
and clock tree, global route with repair, detailed route) in three runs. The
first two stopped in the detailed router at about 20% of its first pass, on
pins of the sample SRAMs:

::

    Failed to find a path between pin u_store.g_sram\[0\].u_sram.u_macro/rdata_out[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_store.g_sram\[0\].u_sram.rd_data\[0\] ...

The first run had the cells packed against the pin edge of each SRAM, with
the rows and their rail vias reaching to 1.08 um of the pins. The rows were
then stopped 4.32 um from the pin edge, which did not cure it. The cause was
the SRAM origin at y = 9.72 um, half an M4 pitch off the M4 track grid
(offset 12 nm, pitch 48 nm), so that every SRAM pin lay between two tracks.
The pin band was raised to 9.72 um, which puts the SRAM row at 10.8 um, on
the grid, and the same rule was applied to the SRAMs and the partition
instances of the top. The third run routed with no violation:

::

    [INFO DRT-0199]   Number of violations = 10900.   (first pass)
    [INFO DRT-0199]   Number of violations = 932.
    [INFO DRT-0199]   Number of violations = 451.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The SRAM clock pins load 25 fF each, about 50 flip-flops. On a shared leaf
the SRAMs were clocked 60 ps after the flip-flops of the same leaf, so each
SRAM now gets a buffer of its own under the register tree (266 to 301 ps
against 240 to 280 ps for the flip-flops at SS, placement parasitics).

The results of the routed run are given in the table below.

==================================  ==============================
Figure                              Third run
==================================  ==============================
Global route overflow               0 (28.2% of the M2 to M6 capacity)
Detailed route violations           0
Antenna violations                  0
Setup, func and shift, SS and FF    met
Hold, worst at FF                   +6.6 ps
Hold buffers                        2,621 after the tree, 49 after global route
Utilization (cells, taps, SRAMs)    54%
Scan chains                         8 of 876 flip-flops, 1.5 to 1.7 mm each
==================================  ==============================

A first sign-off run of this database (``signoff run
signoff/mlse_chan.toml``) failed on four points, each fixed in the flow for
the next run: the GDS lacked 58,738 router patches because the DEF was
written after extraction; 12 pins at SS were 5 ps over the 320 ps slew
limit, which repair now meets with a 15% margin; the eight ``scan_out``
ports were driven by chain flip-flops that also feed logic, so every output
port gets a buffer; and the SDC budgets of the scan ports in func mode had
no entry in the configuration.
