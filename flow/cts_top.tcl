# ============================================================================
# cts_top.tcl
# Scan chains, clock trees, balance and repair of the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir scan_order.tcl]
source [file join $flow_dir clock.tcl]
source [file join $flow_dir distribution.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_dir   $::env(CHAN_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/4_place.odb
read_repair_corners [list $chan_views/mlse_chan_SS.lib]

# ----------------------------------------------------------------------------
# Constraints and wire models
# ----------------------------------------------------------------------------

# With the scan enable free, the functional constraints time the chains
# too, so that shift paths get hold repair.
proc read_top_constraints {} {
  global project_dir
  read_constraints $project_dir/constraints/amakihi_top_func.sdc
  set_input_delay -clock core_clk 0 [get_ports scan_en]
  free_scan_enable
}
read_top_constraints

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One trunk buffer above the bank drives all six gates on one short net, so
# that their arrivals differ only by the bank's width. Each partition branch
# runs from its gate along the north band and down to the partition's clock
# pin, its only sink, with repeaters like an arm of the distribution below
# and a BUFx12 above the pin. A single buffer at the gate left up to 200 um
# of wire, whose routed delay moved 20 to 37 ps from its estimate.
set gates [gate_bank]
lassign [gate_bank_centre $gates] bank_x bank_y
insert_buffer -buffer_cell $clock_root_cell -net core_clk -location [list $bank_x [expr {$bank_y + 1.08}]] \
  -buffer_name clk_trunk -net_name clk_trunk_net

set zones [distribution_zones]
foreach index {0 1 2 3} {
  set block [ord::get_db_block]
  set gate  [$block findInst u_gate_ch$index.u_icg]
  set root  [[$gate findITerm GCLK] getNet]
  set pin   [[$block findInst u_ch$index] findITerm core_clk]
  set box   [$pin getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [$box yMax]]
  lassign [$gate getLocation] gate_x gate_y
  set gate_x [ord::dbu_to_microns $gate_x]
  set north_y [dict get $zones north_y]
  $pin disconnect
  lassign [buffered_path clk_branch_ch$index $root \
    [list [list $gate_x $north_y] [list $pin_x $north_y] [list $pin_x [expr {$pin_y + 1.62}]]] \
    $clock_root_cell] net
  $pin connect $net
}

# DIST and STAT get the planned distribution of the specification, section
# 9.3: a spine buffer, repeated arms to hubs in the bands and strips, a
# buffered branch to each cluster of about 120 sinks, and one level of leaf
# buffers below each cluster buffer. The tree builder builds only the trees
# of cfg_clk and tb_clk.
set sram_clocks [detach_macro_clocks]
lassign [build_distribution u_gate_dist.u_icg dist] dist_clusters dist_plan
lassign [build_distribution u_gate_stat.u_icg stat] stat_clusters stat_plan
write_file $out_dir/5_cts.distribution.rpt "[join [concat $dist_plan $stat_plan] \n]\n"
set clusters [concat $dist_clusters $stat_clusters]
build_leaf_buffers $clusters

clock_tree_synthesis -clk_nets {cfg_clk tb_clk} \
  -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

# SRAM buffers hang on the cluster net, one level above the leaves, level
# with the flip-flops.
attach_macro_clocks $sram_clocks 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched below the finished trees, in the order of their
# leaves (scan_order.tcl).
stitch_scan_chains $out_dir/scan_chains.rpt

# The last flop of a chain also feeds logic, and a scan input may reach a
# flop or a partition pin directly, so every port gets a buffer of its own.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every cluster is matched to the latest of the clusters and the partitions'
# unpadded latency (branch arrival plus the partition's own tree), in whole
# delay stages and then by trimming the last stage. The partition branches
# are then delayed so that each partition's range of clock pins (its own
# earliest and latest, from its timing views) is centred on the range of
# the clusters' clock pins, which is what the skew across the block sees
# (R13). cfg_clk and tb_clk are delayed to the clusters' mean.
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
lassign [read_file $chan_dir/mlse_chan_latency_range_SS.txt] chan_min chan_max
set partition_latency {}
foreach index {0 1 2 3} {
  lappend partition_latency [expr {[pin_latency_named u_ch$index/core_clk SS] + $chan_latency}]
}
lassign [match_clusters $clusters [tcl::mathfunc::max {*}$partition_latency] SS] pads target
trim_cluster_pads $clusters $target SS
puts [format "Target mean latency at SS: %.1f ps, %d cluster delay buffers" $target $pads]

set groups [clock_group_latencies SS]
set cluster_pins [concat [dict values [dict get $groups u_gate_dist.u_icg]] \
                         [dict values [dict get $groups u_gate_stat.u_icg]]]
set cluster_mid [expr {([tcl::mathfunc::min {*}$cluster_pins] + [tcl::mathfunc::max {*}$cluster_pins]) / 2.0}]
set partition_target [expr {$cluster_mid - ($chan_min + $chan_max) / 2.0}]
puts [format "Cluster clock pins %.1f to %.1f ps, partition range %.1f to %.1f ps, partition pin target %.1f ps" \
  [tcl::mathfunc::min {*}$cluster_pins] [tcl::mathfunc::max {*}$cluster_pins] $chan_min $chan_max $partition_target]
balance_partition_roots $partition_target SS
foreach root {cfg_clk tb_clk} {
  balance_clock_root $root $target SS [list group_mean $root]
}
strengthen_clock_leaves
report_clock_groups $chan_latency SS $out_dir/5_cts.balance.rpt

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin 50
repair_hold -hold_margin $hold_margin -allow_setup_violations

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
