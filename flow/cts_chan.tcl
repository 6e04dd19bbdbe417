# ============================================================================
# cts_chan.tcl
# Scan chains, clock tree and repair of the partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir scan_order.tcl]
source [file join $flow_dir clock.tcl]
source [file join $flow_dir clock_chan.tcl]

set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/4_place.odb
read_repair_corners

# ----------------------------------------------------------------------------
# Constraints and wire models
# ----------------------------------------------------------------------------

read_constraints $project_dir/constraints/mlse_chan_func.sdc
free_scan_enable

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# The platform's clock wire estimate (51 ohm/um) is for thin layers. The tree
# is routed on M4 to M6, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder would put the four SRAMs on a macro tree of their own,
# clocked well ahead of the flip-flops. Their clock pins are taken off the
# net and later hung on the register tree.
set sram_clocks [detach_macro_clocks]

clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -sink_clustering_size 32 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load

split_wide_leaves 40

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chains are stitched below the finished tree in the order of its leaves
# (scan_order.tcl), so that most shift paths stay on one leaf.
stitch_scan_chains $out_dir/scan_chains.rpt

# The last flop of a chain also feeds logic, so every output port gets a
# buffer of its own.
buffer_ports -outputs -buffer_cell $buffer_cell

# ----------------------------------------------------------------------------
# SRAMs and local gates on the register tree
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# An SRAM clock pin loads as much as 50 flip-flops, so each SRAM gets a BUFx12
# of its own.
hang_sram_clocks $sram_clocks BUFx12_ASAP7_75t_L SS

# The local gates come off the tree builder's macro tree and go onto the
# register tree at the level that matches their registers to the free ones.
hang_gate_clocks SS $out_dir/5_cts.gates.rpt
report_clock_latency_summary $out_dir/5_cts.clock.rpt

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the tree's mean arrival, so the constraints are
# read once more.
read_constraints $project_dir/constraints/mlse_chan_func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -skip_last_gasp -repair_tns 100

report_hold_endpoints $hold_margin FF $out_dir/5_cts.hold_endpoints.rpt
repair_hold_rvt

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
require_constrained_endpoints $out_dir/cts_unconstrained.rpt
write_db $out_dir/5_cts.odb
report_stage 5_cts
