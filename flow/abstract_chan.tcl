# ============================================================================
# abstract_chan.tcl
# Placement-stage LEF and timing views of the partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set design  mlse_chan
set out_dir $::env(BUILD_DIR)

set corner  $::env(CORNER)

# One corner a session, so that no view takes another corner's delays
read_db $out_dir/4_place.odb
read_timing_views {} $corner

# write_timing_model counts the driving cell of the clock port into every arc,
# and before the tree that cell drives all the flip-flops alone. The view is
# therefore written from the functional constraints without driving cells.
set constraints [read_file $project_dir/constraints/mlse_chan_func.sdc]
write_file $out_dir/abstract_$corner.sdc [regsub -all -line {^set_driving_cell .*$} $constraints {}]
read_constraints $out_dir/abstract_$corner.sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
