# ============================================================================
# gate_enables.tcl
# Clock gate enable paths of a routed level
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
package require json

set mode   $::env(MODE)
set corner $::env(CORNER)
set delay  $::env(DELAY)
set level  [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "top"}]
if {$mode ni {func shift} || $delay ni {max min} || $level ni {top chan}} {
  error "MODE must be func or shift, DELAY max or min and LEVEL top or chan"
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

set build [setting BUILD build]
set extra_sdc [setting EXTRA_SDC ""]
if {$level eq "top"} {
  set design   amakihi_top
  set netlist  [setting TOP_NETLIST $build/top/6_final.v]
  set spef     [setting TOP_SPEF $build/top/6_final.spef]
  set views    [list [setting CHAN_LIBERTY $build/chan/mlse_chan_$corner.lib]]
} else {
  set design   mlse_chan
  set netlist  [setting CHAN_NETLIST $build/chan/6_final.v]
  set spef     [setting CHAN_SPEF $build/chan/6_final.spef]
  set views    {}
}
set sdc [setting SDC $project_dir/constraints/${design}_$mode.sdc]
foreach path [concat [list $netlist $spef $sdc] $views $extra_sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# At the top the partitions are read as their Liberty models, as at
# sign-off, so the regional enables are timed there and the local ones in
# a session of the partition alone.
suppress_msg 1212
foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files] $views] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top has the six regional gates, the partition only local gates named
# u_local_gate_*, whose number LOCAL_GATES gives.
set clock_gates {}
set strangers {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  if {$level eq "top" && [string match u_gate_*.u_icg $name]} {
    lappend clock_gates $cell
  } elseif {$level eq "chan" && [string match *u_local_gate_* $name]} {
    lappend clock_gates $cell
  } else {
    lappend strangers $name
  }
}
if {[llength $strangers]} {
  error "[llength $strangers] clock gates are neither regional nor local, first [lrange $strangers 0 2]"
}
set expected [expr {$level eq "top" ? 6 : [setting LOCAL_GATES 0]}]
if {[llength $clock_gates] != $expected || !$expected} {
  error "expected $expected [expr {$level eq "top" ? "regional" : "local"}] gates, found [llength $clock_gates]"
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

set width [tcl::mathfunc::max {*}[lmap gate $gates { string length $gate }]]
set columns "%-6s %-6s %-6s %-${width}s %-26s %-[expr {$width + 4}]s %10s %8s %11s %12s %9s"
puts ""
puts "[expr {$level eq "top" ? "Regional" : "Local"}] gate enable paths of $design, $mode mode, $corner, $check"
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
  puts [format "INFO  worst %s slack of the %d gates %.1f ps" $check [llength $gates] $worst]
}
if {$failures} {
  puts "RESULT FAIL  gate enables $level $mode $corner $check, $failures failed"
  exit 1
}
puts "RESULT PASS  gate enables $level $mode $corner $check"
