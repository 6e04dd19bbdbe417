# ============================================================================
# eco_route.tcl
# Second detailed route and fill of the repaired top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_dir   $::env(CHAN_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/6_eco_groute.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/6_eco_drc.rpt -output_maze $out_dir/6_eco_maze.log \
  -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3 && [repair_antennas]} {
  detailed_route -output_drc $out_dir/6_eco_drc.rpt -output_maze $out_dir/6_eco_maze.log \
    -droute_end_iter 64 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $out_dir/6_eco_antennas.rpt

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement [concat $fill_cells [string map {_L _SL} $fill_cells]]
connect_supplies
check_placement -verbose
require_supply_connections

# A net that shares its name with a cell cannot be written as Verilog that
# reads back (R12: the trunk buffer and its net), so such a net is renamed.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    puts "Net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}
write_db $out_dir/6_eco_route.odb

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

read_repair_corners [list $chan_views/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_eco.spef
read_spef $out_dir/6_eco.spef
report_stage 6_eco
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
report_clock_groups $chan_latency SS $out_dir/6_eco_route.balance.rpt
