# ============================================================================
# cts_top.tcl
# Scan chains, clock trees, balance and repair of the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir clock.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/4_place.odb
read_repair_corners [list $chan_dir/mlse_chan_SS.lib]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $out_dir/scan_chains.rpt

# ----------------------------------------------------------------------------
# Constraints and wire models
# ----------------------------------------------------------------------------

proc read_top_constraints {} {
  global project_dir
  read_constraints $project_dir/constraints/amakihi_top_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  set_max_delay 6500 -from [get_ports scan_en]
}
read_top_constraints

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The trunk from core_clk reaches the six regional gates, and each gate's
# region gets its own tree. The partitions' clock pins are the only sinks of
# the CH0 to CH3 branches.
set sram_clocks [detach_macro_clocks]

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

attach_macro_clocks $sram_clocks

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The four partition branches are matched to the latest of them first.
set branches {}
foreach index {0 1 2 3} {
  lappend branches [pin_latency_named u_ch$index/core_clk SS]
}
set latest [tcl::mathfunc::max {*}$branches]
foreach index {0 1 2 3} {
  balance_clock_root u_gate_ch$index.u_icg $latest SS [list pin_latency_named u_ch$index/core_clk]
}

# The partitions hold most of the core flip-flops, so their mean latency
# (branch arrival plus the partition's own tree) is the target. The DIST and
# STAT regions and the cfg_clk and tb_clk trees are delayed to it by buffers
# at their roots.
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
set target [partition_clock_latency $chan_latency SS]
puts [format "Partition mean latency at SS: %.1f ps" $target]

foreach root {u_gate_dist.u_icg u_gate_stat.u_icg cfg_clk tb_clk} {
  balance_clock_root $root $target SS [list group_mean $root]
}
report_clock_groups $chan_latency SS $out_dir/5_cts.balance.rpt

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin 50
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_groups $chan_latency SS $out_dir/5_cts.balance.rpt
require_constrained_endpoints $out_dir/cts_unconstrained.rpt
write_db $out_dir/5_cts.odb
report_stage 5_cts
