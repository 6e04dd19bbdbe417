# ============================================================================
# flat_timing.tcl
# Setup and hold of the flat hierarchy
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set mode       $::env(MODE)
set corner     $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Worst slack, endpoint and startpoint of one group of paths, or {} if the
# group holds no constrained path.
proc worst_path {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set chan_netlist $::env(CHAN_NETLIST)
set chan_spef    $::env(CHAN_SPEF)
set top_netlist  $::env(TOP_NETLIST)
set top_spef     $::env(TOP_SPEF)
set sdc          $project_dir/constraints/amakihi_top_$mode.sdc
foreach path [list $chan_netlist $chan_spef $top_netlist $top_spef $sdc] {
  require_file $path
}

# The kit's Liberty files repeat one harmless warning thousands of times.
suppress_msg 1212
foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files]] {
  read_liberty $lib
}
read_verilog $chan_netlist
read_verilog $top_netlist
link_design amakihi_top

# A connected cell that no Liberty describes would silently cut paths.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend black_boxes [get_full_name $instance]
  }
}
if {[llength $black_boxes]} {
  error "[llength $black_boxes] instances have no timing view, first [lrange $black_boxes 0 4]"
}

set partitions {}
foreach instance [get_cells -filter "ref_name == mlse_chan" *] {
  lappend partitions [get_full_name $instance]
}
if {[llength $partitions] != 4} {
  error "expected four mlse_chan instances, found [llength $partitions]"
}

read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $chan_spef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that drive nothing carry no parasitics. Every loaded net must have them.
set annotation_file $report_dir/unannotated_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set lines [split [string trim [read_file $annotation_file]] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated_count]} {
  error "cannot read the parasitic annotation report $annotation_file"
}
set loaded_unannotated {}
foreach name [lrange $lines 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "cannot find unannotated driver $name"
    }
    set pin [sta::get_port_pin $port]
  }
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend loaded_unannotated $name
      break
    }
  }
  $edges finish
}
puts "Parasitics: $unannotated_count drivers without parasitics, [llength $loaded_unannotated] of them loaded"
if {[llength $loaded_unannotated]} {
  error "[llength $loaded_unannotated] loaded nets have no parasitics, first [lrange $loaded_unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA passes no clock through an ICG whose test enable is held at 1, so in
# shift every gated flip-flop would go untimed. The gates' test enables are
# set to 0 here instead, which keeps the clock arcs, and their enable checks
# are dropped, because scan_en holds the gates open in shift. This comes
# ahead of the constraints, so that the port budgets count every register.
# The timer's warning that the value differs from the propagated 1 is
# expected.
if {$mode eq "shift"} {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  if {![llength $clock_gates]} {
    error "no clock gate found"
  }
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
  set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
}

set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

set setup_file $report_dir/check_setup_${mode}_$corner.txt
check_setup -verbose > $setup_file
set setup_text [string trim [read_file $setup_file]]
if {$setup_text ne ""} {
  fail "check_setup reports problems, see $setup_file"
  puts [join [lrange [split $setup_text "\n"] 0 9] "\n"]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts ""
puts "Flat timing at $corner, $mode mode"
puts ""
puts [format "%-6s %10s %12s %10s" Check "WNS ps" "TNS ps" Endpoints]
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "%-6s %10.1f %12.1f %10d" $check $worst $total $failing]
  set result($check) $worst
}

# An unconstrained design reports an enormous worst slack.
foreach check {setup hold} {
  if {$result($check) > 1e6} {
    error "no constrained $check path"
  }
}

# Hold inside a partition reads worse here than in the partition's own run,
# because the top's tree and parasitics now drive it. Paths are therefore
# grouped by where they start and end.
puts ""
puts "Worst path of each group:"
puts [format "%-22s %10s %10s  %s" Group "setup ps" "hold ps" "worst hold path"]
set groups {}
foreach partition $partitions {
  lappend groups "inside $partition" [list -from [get_cells $partition/*] -to [get_cells $partition/*]]
  lappend groups "across $partition" [list -through [get_pins $partition/*]]
}
set top_objects [concat [get_cells -filter "ref_name != mlse_chan" *] [get_ports *]]
lappend groups "top alone" [list -from $top_objects -to $top_objects]
foreach {group arguments} $groups {
  set setup [worst_path max {*}$arguments]
  set hold  [worst_path min {*}$arguments]
  set setup_text [expr {[llength $setup] ? [format %.1f [lindex $setup 0]] : "none"}]
  set hold_text  [expr {[llength $hold] ? [format %.1f [lindex $hold 0]] : "none"}]
  set path_text  [expr {[llength $hold] ? "[lindex $hold 1] -> [lindex $hold 2]" : ""}]
  puts [format "%-22s %10s %10s  %s" $group $setup_text $hold_text $path_text]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts ""
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1
foreach partition $partitions {
  report_checks -path_delay min -through [get_pins $partition/*] -format full_clock_expanded -digits 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$result(setup) < 0} {
  fail [format "setup slack %.1f ps at %s, %s mode" $result(setup) $corner $mode]
}
if {$result(hold) < 0} {
  fail [format "hold slack %.1f ps at %s, %s mode" $result(hold) $corner $mode]
}

puts ""
if {$failures} {
  puts "RESULT FAIL  flat timing $mode $corner, $failures failed"
  exit 1
}
puts "RESULT PASS  flat timing $mode $corner"
