# ============================================================================
# groute_top.tcl
# Trial global route of the placed top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/4_place.odb
read_timing_views [list $chan_dir/mlse_chan_SS.lib]
read_constraints $project_dir/constraints/amakihi_top_func.sdc
source $platform_dir/setRC.tcl

# Routing layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

global_route -congestion_report_file $out_dir/5_groute_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage groute

write_db $out_dir/5_groute.odb
