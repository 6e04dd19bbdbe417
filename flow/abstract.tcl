# ============================================================================
# abstract.tcl
# LEF and timing views of a routed level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set design  $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
set corner  $::env(CORNER)

set abstracts {}
if {[info exists ::env(CHAN_DIR)]} {
  set abstracts [list $::env(CHAN_DIR)/mlse_chan_$corner.lib]
}

# One corner a session, so that no view takes another corner's delays
read_db $out_dir/6_final.odb
read_timing_views $abstracts $corner
read_spef $out_dir/6_final.spef

# write_timing_model counts the driving cell of the clock port into every
# arc, so the view is written from the functional constraints without the
# driving cells.
set constraints [read_file $project_dir/constraints/${design}_func.sdc]
write_file $out_dir/abstract_$corner.sdc [regsub -all -line {^set_driving_cell .*$} $constraints {}]
set ::clock_tree_built 1
read_constraints $out_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]

# A parent level balances its own regions to this mean clock latency.
write_file $out_dir/${design}_latency_$corner.txt "[format %.1f [mean_clock_arrival core_clk]]\n"

# The earliest and latest clock pin of core_clk, flip-flops and SRAMs, so
# that a parent level can centre the level's range on its own (R13).
set latencies {}
foreach pin [all_registers -clock_pins] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict exists $times core_clk]} {
    lappend latencies [expr {[lindex [dict values [dict get $times core_clk]] 0] * 1e12}]
  }
}
if {![llength $latencies]} {
  error "no clock pin of core_clk has an arrival"
}
write_file $out_dir/${design}_latency_range_$corner.txt \
  [format "%.1f %.1f\n" [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
