# ============================================================================
# gate_enables.tcl
# Regional gate enable paths of the routed top
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
package require json

set mode   $::env(MODE)
set corner $::env(CORNER)
set delay  $::env(DELAY)
if {$mode ni {func shift} || $delay ni {max min}} {
  error "MODE must be func or shift and DELAY max or min"
}
set check [expr {$delay eq "max" ? "setup" : "hold"}]

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set build        [setting BUILD build]
set top_netlist  [setting TOP_NETLIST $build/top/6_final.v]
set top_spef     [setting TOP_SPEF $build/top/6_final.spef]
set chan_liberty [setting CHAN_LIBERTY $build/chan/mlse_chan_$corner.lib]
set sdc          [setting SDC $project_dir/constraints/amakihi_top_$mode.sdc]
set extra_sdc    [setting EXTRA_SDC ""]
foreach path [concat [list $top_netlist $top_spef $chan_liberty $sdc] $extra_sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# The partitions are read as their Liberty models, as at sign-off. The
# enable paths lie in the top alone.
suppress_msg 1212
foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files] [list $chan_liberty]] {
  read_liberty $lib
}
read_verilog $top_netlist
link_design amakihi_top
read_spef $top_spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] != 6} {
  error "expected six regional gates, found [llength $clock_gates]"
}
set test_enables [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]

# The shift constraints hold scan_en at 1, and OpenSTA 3.1 passes no clock
# through a gate whose SE is held at 1. The SE pins are held at 0 while the
# constraints are read, so that the mean clock arrival behind the port
# budgets counts the gated registers too. The timer's warning that this
# differs from scan_en is expected.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 $test_enables
}

# The flag must be set before the constraints are read. Without it every
# port budget counts from the ideal clock edge instead of the mean arrival
# at the registers, which put the output ports 179 ps short at SS.
set ::clock_tree_built 1
read_sdc $sdc
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Both cases are then lifted, so that scan_en is timed to the SE pins from
# its input delay like every other data port in shift.
if {$mode eq "shift"} {
  unset_case_analysis $test_enables
  unset_case_analysis [get_ports scan_en]
}

puts [format "INFO  worst %s slack of the design %.1f ps" $check [sta::worst_slack -$delay]]

# ----------------------------------------------------------------------------
# One row a gate
# ----------------------------------------------------------------------------

set pin [expr {$mode eq "shift" ? "SE" : "ENA"}]
set gates [lsort [lmap cell $clock_gates { get_full_name $cell }]]

# Clock latency at the last point of a clock path from report_checks, in ps
# from the clock pin's edge.
proc path_latency {points} {
  set latency [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]
  return [format %.1f [expr {$latency * 1e12}]]
}

set columns "%-6s %-6s %-6s %-18s %-26s %-22s %10s %8s %11s %12s %9s"
puts ""
puts "Regional gate enable paths of amakihi_top, $mode mode, $corner, $check"
puts ""
puts [format $columns mode corner check gate startpoint endpoint launch_ps gate_ps arrival_ps required_ps slack_ps]

set worst ""
foreach gate $gates {
  set endpoint [get_pins $gate/$pin]
  set ends [find_timing_paths -path_delay $delay -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "$gate/$pin: no timed $check path"
    continue
  }
  set end [lindex $ends 0]
  set startpoint [get_full_name [get_property $end startpoint]]
  set slack [get_property $end slack]
  set data_arrival [format %.1f [expr {[$end data_arrival_time] * 1e12}]]
  set data_required [format %.1f [expr {[$end data_required_time] * 1e12}]]

  # A pin arrival query or a new report frees the paths that
  # find_timing_paths returned, and OpenSTA 3.1 crashes on the next use of
  # one. So the path's figures are read first, and its clock points then
  # come from its own report.
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $endpoint -format json
  set path [lindex [dict get [::json::json2dict [sta::redirect_string_end]] checks] 0]
  set launch "-"
  if {[dict exists $path source_clock_path]} {
    set launch [path_latency [dict get $path source_clock_path]]
  }
  set gate_arrival [path_latency [dict get $path target_clock_path]]

  puts [format $columns $mode $corner $check $gate $startpoint $gate/$pin $launch $gate_arrival \
    $data_arrival $data_required [format %.1f $slack]]
  if {$slack < 0} {
    fail [format "%s/%s: %s slack %.1f ps" $gate $pin $check $slack]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
if {$worst ne ""} {
  puts [format "INFO  worst %s slack of the six gates %.1f ps" $check $worst]
}
if {$failures} {
  puts "RESULT FAIL  gate enables $mode $corner $check, $failures failed"
  exit 1
}
puts "RESULT PASS  gate enables $mode $corner $check"
