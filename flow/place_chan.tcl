# ============================================================================
# place_chan.tcl
# Scan flops, placement and repair of the partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/3_pdn.odb
read_timing_views

# ----------------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------------

replace_scan_flops scan_en
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

read_constraints $project_dir/constraints/mlse_chan_func.sdc

free_scan_enable

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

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
