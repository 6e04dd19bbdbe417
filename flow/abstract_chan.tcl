# ============================================================================
# abstract_chan.tcl
# Placement-stage LEF and timing views of the partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set design  mlse_chan
set out_dir $::env(BUILD_DIR)

read_db $out_dir/4_place.odb
read_timing_views
read_constraints $project_dir/constraints/mlse_chan_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The clock is still ideal here, so the view carries no insertion delay and
# the driving cell on core_clk does not enter its arcs. The top takes every
# figure that rests on it as an estimate.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
write_timing_model -library_name $design -cell_name $design $out_dir/$design.lib
