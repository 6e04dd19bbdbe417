# ============================================================================
# eco_clean_route.tcl
# Last detailed route of the ECO with every wire in place
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/8_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# With every net routed and none held, the router keeps the wires that
# break no rule and repairs the rest: the held wires that cross the new
# cells' pin access, and the corner spacing between held and new wires,
# which it did not check while they were held. Fill is taken out for it and
# put back after, as in the release's routes. The router's own count stays
# at 430 from its first pass on, with fill or without, on markers that it
# cannot remove, so it stops after eight passes, and sign-off judges the
# rules.
remove_fillers
detailed_route -output_drc $out_dir/9_route_drc.rpt -output_maze $out_dir/9_route_maze.log \
  -droute_end_iter 8 -verbose 1
check_antennas -report_file $out_dir/9_route_antennas.rpt
filler_placement [concat $fill_cells [string map {_L _SL} $fill_cells]]
connect_supplies
check_placement -verbose
require_supply_connections
write_db $out_dir/6_final.odb

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

read_repair_corners [list $chan_dir/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/9_route.spef
read_spef $out_dir/9_route.spef
report_stage 9_route
