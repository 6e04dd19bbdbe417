# ============================================================================
# final.tcl
# Extraction, netlist, DEF and timing of a routed level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(BUILD_DIR)
set design  $::env(DESIGN)
set_thread_count $::env(THREADS)

set abstracts {}
if {[info exists ::env(CHAN_DIR)]} {
  set abstracts [list $::env(CHAN_DIR)/mlse_chan.lef]
}
read_db $out_dir/6_final.odb

# ----------------------------------------------------------------------------
# Extraction and hand-off files
# ----------------------------------------------------------------------------

# The DEF is written ahead of extraction, which drops the router's patches.
# The netlist leaves out the cells that carry no logic (taps, fill, decap).
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells [string map {_L _SL} $fill_cells] [string map {_L _R} $fill_cells]] \
  $out_dir/6_final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_final.spef

# ----------------------------------------------------------------------------
# Timing at both corners and in both modes
# ----------------------------------------------------------------------------

# The kit's ICG view passes no clock while SE is held at 1, so in shift the
# registers behind every gate would go untimed. Their SE pins are held at 0
# ahead of the constraints, which keeps the clock arcs, and the warning that
# this differs from scan_en is expected.
set ::clock_tree_built 1
foreach corner {SS FF} {
  foreach mode {func shift} {
    set report $out_dir/6_final_${mode}_$corner.timing.rpt
    set script $out_dir/6_final_${mode}_$corner.tcl
    set gate_clock_arcs {}
    if {$mode eq "shift"} {
      set gate_clock_arcs [list \
        "set test_enables \[get_pins -quiet -of_objects \[get_cells -quiet -filter {ref_name =~ ICG*} *\] -filter {lib_pin_name == SE}\]" \
        "if {\[llength \$test_enables\]} { suppress_msg 1521; set_case_analysis 0 \$test_enables }"]
    }
    write_file $script [join [list \
      "source $flow_dir/common.tcl" \
      "read_db $out_dir/6_final.odb" \
      "read_timing_views [list [lmap lef $abstracts { string map [list .lef _$corner.lib] $lef }]] $corner" \
      "set ::clock_tree_built 1" \
      "read_spef $out_dir/6_final.spef" \
      {*}$gate_clock_arcs \
      "read_constraints $project_dir/constraints/${design}_$mode.sdc" \
      "set_propagated_clock \[all_clocks\]" \
      "report_checks -path_delay max -group_path_count 5 -digits 1 > $report" \
      "report_checks -path_delay min -group_path_count 5 -digits 1 >> $report" \
      "report_wns -digits 1 >> $report" \
      "report_tns -digits 1 >> $report" \
      "report_worst_slack -min -digits 1 >> $report" \
      "report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report" \
      "report_clock_skew -digits 1 >> $report" \
      "report_clock_skew -hold -digits 1 >> $report" \
      "set gates \[get_pins -quiet -of_objects \[get_cells -quiet -filter {ref_name =~ ICG*} *\] -filter {lib_pin_name == ENA}\]" \
      "if {\[llength \$gates\]} { report_checks -path_delay min_max -to \$gates -group_path_count \[llength \$gates\] -format end -digits 1 >> $report }"] "\n"]
    exec openroad -no_init -exit $script > $out_dir/6_final_${mode}_$corner.log 2>@1
    puts "$mode $corner: [string trim [exec grep -E {^(wns|tns|worst slack)} $report]]"
  }
}

report_design_area
puts [threshold_share]
