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

# The last flop of a chain also feeds logic, so every output port gets a
# buffer of its own.
buffer_ports -outputs -buffer_cell $buffer_cell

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
# gets a buffer beside its gate, and the partition's clock pin is its only
# sink. The tree builder then works only below the DIST and STAT gates and
# on cfg_clk and tb_clk, and leaves the trunk and branches alone.
set gates [gate_bank]
lassign [gate_bank_centre $gates] bank_x bank_y
insert_buffer -buffer_cell $clock_root_cell -net core_clk -location [list $bank_x [expr {$bank_y + 1.08}]] \
  -buffer_name clk_trunk -net_name clk_trunk

set tree_nets {cfg_clk tb_clk}
foreach gate $gates {
  set inst [[ord::get_db_block] findInst $gate]
  set net [[$inst findITerm GCLK] getNet]
  lassign [$inst getLocation] x y
  if {[string match u_gate_ch* $gate]} {
    insert_buffer -buffer_cell $clock_root_cell -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 540}]]] \
      -buffer_name clk_branch_[string range $gate 7 9] -net_name clk_branch_[string range $gate 7 9]
  } else {
    lappend tree_nets [$net getName]
  }
}

set sram_clocks [detach_macro_clocks]

clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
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
# (branch arrival plus the partition's own tree) is the first target. The
# DIST tree spans the die and may come in later, and then it sets the
# target. Every other tree, the branches included, is delayed to it by
# buffers at its root.
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
set target [partition_clock_latency $chan_latency SS]
foreach root {u_gate_dist.u_icg u_gate_stat.u_icg} {
  set target [expr {max($target, [group_mean $root SS])}]
}
puts [format "Target mean latency at SS: %.1f ps" $target]

foreach index {0 1 2 3} {
  balance_clock_root u_gate_ch$index.u_icg [expr {$target - $chan_latency}] SS \
    [list pin_latency_named u_ch$index/core_clk]
}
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
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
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
