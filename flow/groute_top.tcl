# ============================================================================
# groute_top.tcl
# Global route and repair of the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_dir   $::env(CHAN_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/5_shift.odb
read_repair_corners [list $chan_views/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_input_delay -clock core_clk 0 [get_ports scan_en]
free_scan_enable
set_propagated_clock [all_clocks]

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Over the partitions the top has only M7, so the bands carry every
# east-west wire on M4 and M6.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out_dir/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_groute_before_repair
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
report_clock_groups $chan_latency SS $out_dir/5_groute.balance.rpt

# ----------------------------------------------------------------------------
# Repair with routed wires
# ----------------------------------------------------------------------------

# Routed nets of the top read up to 1.4 times the slew of their global
# routes (R12: 34 pins up to 380 ps against 320 after routing), so the top
# repairs here with a wider margin than the flow's.
set top_slew_margin 30
repair_design -slew_margin $top_slew_margin -cap_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_groute_congestion_design.rpt

# repair_timing reroutes incrementally by itself. On the top that once
# stopped with GRT-0229, so a failure is reported and the stage goes on with
# the design repair alone. Hold is repaired here on the routed wires, with
# the scan chains ordered by leaf, and its last misses on the routed
# database (eco.tcl).
estimate_parasitics -global_routing
if {[catch {
  repair_timing -setup -skip_last_gasp -repair_tns 100
  # R12 lost up to 18 ps of hold from global route to routing, on scan
  # paths inside the clusters.
  repair_hold -hold_margin [expr {$hold_margin + 5}] -setup_margin 0
} message]} {
  puts "Warning: timing repair after global route stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_groute_congestion_timing.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
write_db $out_dir/5_groute.odb
report_stage 5_groute
