# ============================================================================
# groute_chan.tcl
# Global route and repair of the partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock.tcl]
source [file join $flow_dir clock_chan.tcl]

set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/5_cts.odb
read_repair_corners
set ::clock_tree_built 1
read_constraints $project_dir/constraints/mlse_chan_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The partition keeps M7 and above for the top, so it routes on M2 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M6 0.3

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out_dir/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_groute_before_repair

# ----------------------------------------------------------------------------
# Repair with routed wires
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_hold_rvt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_groute_congestion_timing.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
write_db $out_dir/5_groute.odb
report_stage 5_groute
