# ============================================================================
# hold_shift_top.tcl
# Hold repair of the top in scan shift, after the clock trees
# ============================================================================

# The flow's sessions time the functional mode, with the scan enable free,
# which covers the scan paths. Two kinds of shift path have no functional
# twin: the reset ports to their synchronizers (a false hold path in
# function) and the stages of a synchronizer between two clocks (one scan
# clock in shift). R12 missed hold on them by up to 82 ps at SS after
# routing, against 58 ps estimated here; they get the shift constraints and
# a margin of their own in this session.

source [file join [file dirname [info script]] common.tcl]

# R12 read 24 ps more after routing than the estimate at placement.
set shift_hold_margin 40

set out_dir    $::env(BUILD_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/5_cts.odb
read_repair_corners [list $chan_views/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_shift.sdc
set_propagated_clock [all_clocks]

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Only the synchronizers' inputs are repaired here. The other shift hold
# paths are scan paths, repaired in the functional sessions, so this
# session sets them aside (a flow-only exception, not a sign-off one).
set synchronizer_pins {}
set other_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[string match */CLK $name]} continue
  if {[regexp {_sync[^/]*\.(meta|q)[^/]*/D$} $name]} {
    lappend synchronizer_pins $pin
  } else {
    lappend other_pins $pin
  }
}
puts "[llength $synchronizer_pins] synchronizer inputs, [llength $other_pins] other register inputs"
if {![llength $synchronizer_pins]} {
  error "no synchronizer inputs found"
}
set_false_path -hold -to $other_pins

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/5_shift_before.hold.rpt
puts [read_file $out_dir/5_shift_before.hold.rpt]
repair_hold -hold_margin $shift_hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/5_shift.hold.rpt
puts [read_file $out_dir/5_shift.hold.rpt]
write_db $out_dir/5_shift.odb
