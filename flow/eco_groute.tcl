# ============================================================================
# eco_groute.tcl
# Second global route of the repaired top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/6_eco.odb

# As in the first global route (groute_top.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out_dir/6_eco_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
write_db $out_dir/6_eco_groute.odb
