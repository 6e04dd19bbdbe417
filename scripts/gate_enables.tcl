# ============================================================================
# gate_enables.tcl
# Regional gate enable paths of the routed top
# ============================================================================
# Run as: env CORNER=SS MODE=func DELAY=max REPORT=X.txt sta -no_init -exit scripts/gate_enables.tcl

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set mode   $::env(MODE)
set delay  $::env(DELAY)
set report $::env(REPORT)
set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

foreach path [list $build/top/6_final.v $build/top/6_final.spef $build/chan/mlse_chan_$corner.lib] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

suppress_msg 1212
foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files] [list $build/chan/mlse_chan_$corner.lib]] {
  read_liberty $lib
}
read_verilog $build/top/6_final.v
link_design amakihi_top
read_spef $build/top/6_final.spef
read_sdc $project_dir/constraints/amakihi_top_$mode.sdc
set_propagated_clock [all_clocks]

# Pin arrival queries before the first timing update crash OpenSTA 3.1.
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# One line a gate
# ----------------------------------------------------------------------------

# In func the enable registers feed ENA. In shift scan_en holds every gate
# open through SE.
set pin [expr {$mode eq "shift" ? "SE" : "ENA"}]
set edge [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
set gates [lsort [lmap cell [get_cells -hierarchical u_gate_*.u_icg] {get_full_name $cell}]]
if {[llength $gates] != 6} {
  error "expected six regional gates, found [llength $gates]"
}

set lines [list [format "%-18s %-34s %9s %9s %9s %9s %9s" \
  gate startpoint launch_ps gate_ps arrival_ps required_ps slack_ps]]
set worst ""
foreach gate $gates {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $gate/$pin] -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path reaches $gate/$pin in $mode"
  }
  set path  [lindex $paths 0]
  set start [get_property $path startpoint]
  set launch port
  if {[get_property $start direction] ne "input"} {
    set register [get_full_name [get_cells -of_objects $start]]
    set launch [format %.1f [get_property [get_pins $register/CLK] $edge]]
  }
  set gate_arrival [format %.1f [get_property [get_pins $gate/CLK] $edge]]
  set slack [get_property $path slack]
  lappend lines [format "%-18s %-34s %9s %9s %9.1f %9.1f %9.1f" $gate [get_full_name $start] \
    $launch $gate_arrival [get_property $path arrival] [get_property $path required] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
lappend lines [format "worst %s slack %s %s %.1f ps" $delay $mode $corner $worst]
write_file $report "[join $lines \n]\n"
puts [join $lines \n]
