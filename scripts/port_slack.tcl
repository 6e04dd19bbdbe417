# ============================================================================
# port_slack.tcl
# Worst setup and hold slack of every port
# ============================================================================

source [file join [file dirname [info script]] routed_level.tcl]

set sdc   $::env(SDC)
set kind  $::env(KIND)
set table $::env(TABLE)
if {$kind ni {project resolved}} {
  error "KIND must be project or resolved, not $kind"
}
require_file $sdc

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Sign-off helper
# ----------------------------------------------------------------------------

# A resolved file must stand alone. In its session every source or open of
# a file under /opt/signoff is refused, and the helper's procedures and
# namespace must be absent before and after the read.
proc helper_state {} {
  set procedures [concat [info procs ::at_mean_arrival] [info procs ::mean_clock_arrival]]
  return [list procedures [llength $procedures] namespace [namespace exists ::clock_arrival]]
}

if {$kind eq "resolved"} {
  foreach command {source open} {
    rename ::$command ::sdc_check_$command
    proc ::$command {args} [format {
      foreach word $args {
        if {[string match /opt/signoff* [file normalize $word]]} {
          error "%1$s of $word refused in a session without the sign-off helper"
        }
      }
      uplevel 1 [list ::sdc_check_%1$s {*}$args]
    } $command]
  }
  puts "INFO  helper before the read: [helper_state]"
  if {[helper_state] ne {procedures 0 namespace 0}} {
    fail "the sign-off helper is loaded before the read"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning or error of the read counts, which covers names that match
# nothing and reference pins that are not found.
set code [catch {tee -variable read_log -quiet [list read_sdc $sdc]} message]
foreach line [split $read_log "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "read of [file tail $sdc]: $line"
  }
}
if {$code} {
  fail "read of [file tail $sdc] stopped: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

if {$kind eq "resolved"} {
  puts "INFO  helper after the read: [helper_state]"
  if {[helper_state] ne {procedures 0 namespace 0}} {
    fail "the resolved constraints loaded the sign-off helper"
  }
}

# ----------------------------------------------------------------------------
# Port table
# ----------------------------------------------------------------------------

# Worst slack of all paths from an input or to an output, or none.
proc port_slack {delay side port} {
  set ends [find_timing_paths -path_delay $delay -$side $port -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set worst [get_property [lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return [format %.4f $worst]
}

set rows {}
foreach {direction side ports} [list input from [all_inputs -no_clocks] output to [all_outputs]] {
  set named [lsort -dictionary -index 0 [lmap port $ports { list [get_full_name $port] $port }]]
  foreach entry $named {
    lassign $entry name port
    lappend rows [format "%-6s %-24s %12s %12s" $direction $name \
                    [port_slack max $side $port] [port_slack min $side $port]]
  }
}

set lines [list "level  $level" "design $design" "mode   $mode" "corner $corner" "kind   $kind" "sdc    $sdc"]
lappend lines [format "%-6s %-24s %12s %12s" direction port setup_ps hold_ps]
lappend lines {*}$rows "end    [llength $rows]"
file mkdir [file dirname $table]
write_file $table "[join $lines "\n"]\n"
puts "INFO  [llength $rows] ports written to $table"

if {$failures} {
  puts "RESULT FAIL  port slack of $design, $mode mode, $corner, $kind constraints"
  exit 1
}
puts "RESULT PASS  port slack of $design, $mode mode, $corner, $kind constraints"
