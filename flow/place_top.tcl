# ============================================================================
# place_top.tcl
# Scan flops, placement and repair of the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/3_pdn.odb
read_timing_views [list $chan_dir/mlse_chan_SS.lib]

# ----------------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------------

replace_scan_flops scan_en
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

read_constraints $project_dir/constraints/amakihi_top_func.sdc

set_input_delay -clock core_clk 0 [get_ports scan_en]
free_scan_enable

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density 0.62 -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
require_constrained_endpoints $out_dir/place_unconstrained.rpt
write_db $out_dir/4_place.odb
report_stage 4_place
