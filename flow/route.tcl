# ============================================================================
# route.tcl
# Detailed route, antennas and fill of a level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/5_groute.odb
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/5_route_drc.rpt -output_maze $out_dir/5_route_maze.log \
  -droute_end_iter 64 -verbose 1

# The kit has no antenna diode, so repair can only move wires to higher
# layers, and routing is repeated only when it changed something.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3 && [repair_antennas]} {
  detailed_route -output_drc $out_dir/5_route_drc.rpt -output_maze $out_dir/5_route_maze.log \
    -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $out_dir/5_route_antennas.rpt
write_db $out_dir/5_route.odb

# The top is filled after its repair on the routed database (eco.tcl).
if {[info exists ::env(ROUTE_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

# Repair may have used SLVT cells, whose implant needs fillers of their own.
filler_placement [concat $fill_cells [string map {_L _SL} $fill_cells]]
connect_supplies
check_placement -verbose
require_supply_connections

write_db $out_dir/6_final.odb
