.. ============================================================================
.. r11_power_grid.rst
.. Top power grid: halo rails, SRAM straps, upper layers
.. ============================================================================

===============================
R11 Top Power Grid
===============================

The sign-off run of R09 gave the top 9.30% VSS drop at ``wire6435`` (83.2,
20.5 um) and 1.64% VDD drop at reorder SRAM 3, against the top's share of
1%. The map of the VSS drop shows one row of cells just outside the south
edges of CH0 to CH2 and the north edges of CH1 to CH3, and nothing else.

VSS. The cell at (83.2, 20.5) sits in the row from 20.25 to 20.52 um, right
under the 1.08 um halo of CH0 (partition bottom at 21.6 um). Its VSS rail at
20.52 um lies on the halo's edge, and the M5 straps of the core grid end at
their last rail outside the halo, the VSS rail at 19.98 um (strap ends at
20.003 um). The rail at 20.52 um is therefore fed only along its own length
from the channels between the partitions, up to 80 um away, through an
18 nm M2 rail. The rows now stop one row short of that rail above and below
every macro (``-halo_width_y 1.35`` for the rows, 1.08 um for the grid), so
that both rails of every row are strapped. ``check_power_grid`` reported
every shape connected before and after, since the rail was connected, only
through a long path.

VDD. A reorder SRAM is 8.36 um wide, and the core M5 straps at a 5.4 um
pitch cross it once or twice, so its 44 M4 rail bars reach the grid through
one or two M5 straps. Every SRAM now has M5 straps of its own at 1.08 um,
joined to its M4 bars and to the core M6 straps above. The partition pins
also read 1.33% at the top in R09 (``u_ch0``, 0.6216 V), so M7 is now at
5.4 um and M8 and M9 at 10.8 um.

The two grids were compared with OpenROAD's ``analyze_power_grid`` on the
grid stage's databases, with the partitions at 29.2 mW and the SRAMs at
4.17 mW each and no standard-cell current. This is a comparison of the
grids, not the sign-off analysis, though its R09 figure at ``u_ch0`` (0.6216
V) matches the sign-off's.

==================================  ===========  ===========
Worst VDD drop, macro current only  R09 grid     New grid
==================================  ===========  ===========
Partition pins (u_ch0)              1.33%        0.51%
Reorder SRAM 3                      2.0%         0.44%
==================================  ===========  ===========

The new grid leaves 107 PDN-0110 warnings at the east edge of the
histogram banks, where the last SRAM strap overlaps the M4 bars only in
part, and 16 where a core M6 strap meets the SRAM straps in the halo. Every
shape of both nets is connected. The sign-off figures of the new grid come
with the routed top.
