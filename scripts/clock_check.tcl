# ============================================================================
# clock_check.tcl
# Clock insertion, skew, regional gates and clock slew
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set level      $::env(LEVEL)
set mode       $::env(MODE)
set corner     $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set failures 0

# One result line. Every failed check counts once towards the exit status.
proc verdict {name measured limit} {
  global failures
  set result [expr {$measured <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s  %-44s %9.1f ps  limit %7.1f ps" $result $name $measured $limit]
}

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

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

foreach name {CLOCK_INSERTION_PS CLOCK_PARTITION_TREE_PS CLOCK_SKEW_BLOCK_PS
              CLOCK_SKEW_PARTITION_PS CLOCK_GATE_SPREAD_PS CLOCK_PIN_SLEW_TT_PS} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "limit $name is not set"
  }
  set limit($name) $::env($name)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set chan_netlist $::env(CHAN_NETLIST)
set chan_spef    $::env(CHAN_SPEF)
require_file $chan_netlist
require_file $chan_spef
if {$level eq "top"} {
  set design      amakihi_top
  set top_netlist $::env(TOP_NETLIST)
  set top_spef    $::env(TOP_SPEF)
  require_file $top_netlist
  require_file $top_spef
} elseif {$level eq "chan"} {
  set design mlse_chan
} else {
  error "LEVEL must be chan or top, not $level"
}
set sdc $project_dir/constraints/${design}_$mode.sdc
require_file $sdc

# The kit's Liberty files repeat one harmless warning thousands of times.
suppress_msg 1212
foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files]] {
  read_liberty $lib
}
read_verilog $chan_netlist
if {$level eq "top"} {
  read_verilog $top_netlist
}
link_design $design

# A connected cell that no Liberty describes would silently drop out of the
# tree. Unconnected physical cells are harmless.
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
if {$level eq "top"} {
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
} else {
  read_spef $chan_spef
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that drive nothing (CTS dummy loads, unread SRAM outputs, unused ports)
# carry no parasitics and are left out. Every loaded net must be annotated.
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

# With this flag the constraints propagate every clock and refer the port
# budgets to the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  require_file $::env(EXTRA_SDC)
  read_sdc $::env(EXTRA_SDC)
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Pin arrival queries before the first timing update crash OpenSTA 3.1.
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Every gate, regional or local, must be held open by scan_en in shift and
# left to its enable in func, as the constraints' case analysis gives it.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set wanted_test_enable [expr {$mode eq "shift" ? 1 : 0}]
set wrong_test_enable {}
foreach gate $clock_gates {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] ne $wanted_test_enable} {
    lappend wrong_test_enable [get_full_name $pin]
  }
}
if {[llength $wrong_test_enable]} {
  fail "[llength $wrong_test_enable] of [llength $clock_gates] clock gate test enables are not at $wanted_test_enable in $mode mode, first [lrange $wrong_test_enable 0 2]"
} else {
  puts [format "PASS  %-44s %9d gates" "clock gate test enables at $wanted_test_enable in $mode" [llength $clock_gates]]
}

# ----------------------------------------------------------------------------
# Clock network trace
# ----------------------------------------------------------------------------

proc edge_targets {pin roles} {
  set targets {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in $roles} {
        lappend targets [$edge to_pin]
      }
    }
    $edges finish
  }
  return $targets
}

# Walk from a clock port through wires, buffers and inverters. Any other cell
# that passes the clock on counts as a gate. Each sink clock pin keeps the
# gates on its way and whether the clock arrives inverted. The result holds
# sinks {pin {gates inverted}}, tree {pins}, stray {pins where the clock
# reaches a data input}.
proc trace_clock {port_pin} {
  set kinds {}
  set sinks {}
  set tree [list $port_pin]
  set stray {}
  set queue [list [list $port_pin {} 0]]
  set visited {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] driver gates inverted
    if {[dict exists $visited $driver]} continue
    dict set visited $driver 1
    foreach load [edge_targets $driver wire] {
      lappend tree $load
      set instance [$load instance]
      set cell [$instance liberty_cell]
      set name [get_name $cell]
      if {![dict exists $kinds $name]} {
        set kind other
        if {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_inverter]} {
          set kind inverter
        }
        dict set kinds $name $kind
      }
      set kind [dict get $kinds $name]
      set outputs [edge_targets $load combinational]
      if {[llength $outputs]} {
        set next_gates $gates
        set next_inverted $inverted
        if {$kind eq "inverter"} {
          set next_inverted [expr {!$inverted}]
        } elseif {$kind eq "other"} {
          lappend next_gates [get_full_name $instance]
        }
        foreach output $outputs {
          lappend tree $output
          lappend queue [list $output $next_gates $next_inverted]
        }
      } elseif {[get_property $load is_clock] || [get_property $load is_register_clock]} {
        # A sink reached twice keeps the gates of both ways.
        if {[dict exists $sinks $load]} {
          set gates [lsort -unique [concat $gates [lindex [dict get $sinks $load] 0]]]
        }
        dict set sinks $load [list $gates $inverted]
      } else {
        lappend stray $load
      }
    }
  }
  return [list $sinks $tree $stray]
}

# Rising-edge latency of a sink, from the late arrival at the SS corner with
# the constraints' derates, less the arrival at the port.
proc sink_latency {pin inverted clock port_arrival} {
  set arrival [get_property $pin arrival_max_rise]
  if {$inverted} {
    set arrival [expr {$arrival - [sta::time_sta_ui [$clock time fall]]}]
  }
  return [expr {$arrival - $port_arrival}]
}

set traces {}
foreach clock [all_clocks] {
  foreach port_pin [get_property $clock sources] {
    set port_name [get_full_name $port_pin]
    lassign [trace_clock $port_pin] sinks tree stray
    if {![dict size $sinks]} {
      error "no clock pin is reached from port $port_name"
    }
    dict set traces $port_name [dict create clock $clock sinks $sinks tree $tree stray $stray]
    puts [format "Traced %-10s %-9s %6d sinks %6d tree pins %3d data pins" \
            $port_name [get_name $clock] [dict size $sinks] [llength $tree] [llength $stray]]
  }
}

# Every register and SRAM clock pin must hang on some clock port. The clock
# pins of gates are checks, not sinks.
set reached {}
set gate_cells {}
dict for {port_name trace} $traces {
  dict for {pin info} [dict get $trace sinks] {
    dict set reached [get_full_name $pin] 1
    foreach gate [lindex $info 0] {
      dict set gate_cells $gate 1
    }
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $reached $name] && ![dict exists $gate_cells [get_full_name [$pin instance]]]} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins are reached from no clock port, first [lrange $unclocked 0 2]"
}
dict for {port_name trace} $traces {
  set stray [dict get $trace stray]
  if {[llength $stray]} {
    fail "the clock from $port_name reaches [llength $stray] data pins, first [get_full_name [lindex $stray 0]]"
  }
}

# ----------------------------------------------------------------------------
# Insertion, skew and regional gates (SS, func)
# ----------------------------------------------------------------------------

if {$mode eq "func" && $corner eq "SS"} {
  puts ""
  puts "Core clock tree at SS, func mode, [expr {$level eq "top" ? "flat across the hierarchy" : "partition alone"}]"

  set core_trace [dict get $traces core_clk]
  set core_clock [dict get $core_trace clock]
  set port_pin [sta::get_port_pin [get_ports core_clk]]
  set port_arrival [get_property $port_pin arrival_max_rise]

  set table [open $report_dir/core_sinks.txt w]
  set latencies {}
  set latency_of {}
  dict for {pin info} [dict get $core_trace sinks] {
    lassign $info gates inverted
    set name [get_full_name $pin]
    set latency [sink_latency $pin $inverted $core_clock $port_arrival]
    lappend latencies $latency
    dict set latency_of $name $latency
    puts $table [format "%8.1f %6.1f  %-20s %s" $latency [get_property $pin slew_max] [join $gates ,] $name]
  }
  close $table

  puts "Latest sinks:"
  foreach {name latency} [lrange [lsort -real -stride 2 -index 1 -decreasing $latency_of] 0 19] {
    puts [format "  %8.1f  %s" $latency $name]
  }
  puts "Earliest sinks:"
  foreach {name latency} [lrange [lsort -real -stride 2 -index 1 -increasing $latency_of] 0 19] {
    puts [format "  %8.1f  %s" $latency $name]
  }
  puts ""

  if {$level eq "top"} {
    verdict "core insertion delay, port to every sink" [tcl::mathfunc::max {*}$latencies] $limit(CLOCK_INSERTION_PS)
    verdict "core skew across the block" [spread $latencies] $limit(CLOCK_SKEW_BLOCK_PS)
    foreach partition $partitions {
      set inside [dict values [dict filter $latency_of key $partition/*]]
      if {![llength $inside]} {
        fail "no clock sink found inside $partition"
        continue
      }
      verdict "core skew within $partition ([llength $inside] sinks)" [spread $inside] $limit(CLOCK_SKEW_PARTITION_PS)
    }
  } else {
    verdict "partition tree insertion, pin to every sink" [tcl::mathfunc::max {*}$latencies] $limit(CLOCK_PARTITION_TREE_PS)
    verdict "core skew within the partition" [spread $latencies] $limit(CLOCK_SKEW_PARTITION_PS)
  }

  # Regional and local gates. A local gate is a partition's own, named
  # u_local_gate_*, and is looked through to the regional gate above it.
  set regional {u_gate_ch0.u_icg u_gate_ch1.u_icg u_gate_ch2.u_icg u_gate_ch3.u_icg
                u_gate_dist.u_icg u_gate_stat.u_icg}
  set local_pattern {*u_local_gate_*}
  if {$level eq "top"} {
    set local_pattern {u_ch[0-3]/*u_local_gate_*}
  }
  set behind {}
  set behind_local {}
  set outside {}
  set doubled {}
  set stacked {}
  set foreign {}
  set misplaced {}
  set gated_macros {}
  dict for {pin info} [dict get $core_trace sinks] {
    set name [get_full_name $pin]
    set own {}
    set locals {}
    set others {}
    foreach gate [lindex $info 0] {
      if {$level eq "top" && $gate in $regional} {
        lappend own $gate
      } elseif {[string match $local_pattern $gate]} {
        lappend locals $gate
      } else {
        lappend others $gate
      }
    }
    if {[llength $others]} {
      lappend foreign $name
      continue
    }
    if {[llength $locals] > 1} {
      lappend stacked $name
      continue
    }
    if {[llength $locals]} {
      dict incr behind_local [lindex $locals 0]
      if {[get_property [$pin instance] ref_name] in $macro_names} {
        lappend gated_macros $name
      }
    }
    if {$level ne "top"} {
      continue
    }
    if {![llength $own]} {
      lappend outside $name
      continue
    }
    if {[llength $own] > 1} {
      lappend doubled $name
      continue
    }
    set gate [lindex $own 0]
    dict incr behind $gate
    if {[regexp {^u_ch(\d+)/} $name -> number]} {
      set wanted [list u_gate_ch$number.u_icg]
    } else {
      set wanted {u_gate_dist.u_icg u_gate_stat.u_icg}
    }
    if {$gate ni $wanted} {
      lappend misplaced $name
    }
  }

  # Local gates
  set local_sinks [tcl::mathop::+ 0 {*}[dict values $behind_local]]
  puts ""
  puts [format "INFO  %-44s %9d gates %6d sinks" "local gates" [dict size $behind_local] $local_sinks]
  if {$level eq "top"} {
    foreach partition $partitions {
      set inside [dict filter $behind_local key $partition/*]
      puts [format "INFO  %-44s %9d gates %6d sinks" "local gates in $partition" [dict size $inside] \
              [tcl::mathop::+ 0 {*}[dict values $inside]]]
    }
  }

  # An SRAM behind a local gate would lose its clock with the gated registers.
  if {[llength $gated_macros]} {
    fail "[llength $gated_macros] SRAM clock pins behind a local gate, first [lrange $gated_macros 0 2]"
  } else {
    puts [format "PASS  %-44s" "no SRAM clock pin behind a local gate"]
  }

  if {$level eq "top"} {
    puts ""
    puts "Regional gates:"
    set arrivals {}
    foreach gate $regional {
      set pin [get_pins -quiet $gate/CLK]
      if {$pin eq ""} {
        fail "regional gate $gate is missing"
        continue
      }
      set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
      lappend arrivals $arrival
      set count [expr {[dict exists $behind $gate] ? [dict get $behind $gate] : 0}]
      puts [format "INFO  %-20s CLK arrival %7.1f ps %8d sinks" $gate $arrival $count]
      if {!$count} {
        fail "regional gate $gate clocks nothing"
      }
    }
    if {[llength $arrivals] == [llength $regional]} {
      verdict "regional gate arrivals, spread of six" [spread $arrivals] $limit(CLOCK_GATE_SPREAD_PS)
    }

    set total [dict size [dict get $core_trace sinks]]
    set good [expr {[tcl::mathop::+ 0 {*}[dict values $behind]] - [llength $misplaced]}]
    if {$good == $total} {
      puts [format "PASS  %-44s %9d of %d" "core sinks behind exactly one regional gate" $good $total]
    } else {
      set causes {}
      foreach {names text} [list $outside "behind no regional gate" $doubled "behind two or more regional gates" \
                              $stacked "behind two or more local gates" \
                              $foreign "behind a gate outside the bank" $misplaced "behind another region's gate"] {
        if {[llength $names]} {
          lappend causes "[llength $names] $text, first [lindex $names 0]"
        }
      }
      fail "core sinks behind exactly one regional gate: $good of $total ([join $causes {, }])"
    }
  } else {
    set total [dict size [dict get $core_trace sinks]]
    set bad [expr {[llength $foreign] + [llength $stacked]}]
    if {$bad} {
      set causes {}
      foreach {names text} [list $stacked "behind two or more local gates" $foreign "behind a gate that is not a local gate"] {
        if {[llength $names]} {
          lappend causes "[llength $names] $text, first [lindex $names 0]"
        }
      }
      fail "partition sinks behind at most one local gate: [expr {$total - $bad}] of $total ([join $causes {, }])"
    } else {
      puts [format "PASS  %-44s %9d of %d" "partition sinks behind at most one local gate" $total $total]
    }
  }

  # Other clock trees, balanced to the core insertion
  if {$level eq "top"} {
    puts ""
    set core_mean [mean $latencies]
    puts [format "INFO  %-10s insertion min %6.1f  mean %6.1f  max %6.1f ps" core_clk \
            [tcl::mathfunc::min {*}$latencies] $core_mean [tcl::mathfunc::max {*}$latencies]]
    foreach port_name {cfg_clk tb_clk} {
      set trace [dict get $traces $port_name]
      set clock [dict get $trace clock]
      set port_arrival [get_property [sta::get_port_pin [get_ports $port_name]] arrival_max_rise]
      set values {}
      dict for {pin info} [dict get $trace sinks] {
        lappend values [sink_latency $pin [lindex $info 1] $clock $port_arrival]
      }
      set values_mean [mean $values]
      puts [format "INFO  %-10s insertion min %6.1f  mean %6.1f  max %6.1f ps, mean %+6.1f ps against core" \
              $port_name [tcl::mathfunc::min {*}$values] $values_mean [tcl::mathfunc::max {*}$values] \
              [expr {$values_mean - $core_mean}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock slew (every corner and mode)
# ----------------------------------------------------------------------------

puts ""
puts "Clock slew at $corner, $mode mode"

# The limit is read back from the constraints as the timer holds them.
set written $report_dir/constraints_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set slew_limits {}
foreach line [split [read_file $written] "\n"] {
  if {![regexp {^set_max_transition .*-clock_path} $line]} continue
  if {![regexp {^set_max_transition\s+-clock_path\s+(?:-(?:rise|fall)\s+)?([-0-9.eE+]+)\s+\[get_clocks \{?([^\}\]]+?)\}?\]} \
         $line -> value clock_names]} {
    error "cannot read the clock slew limit in: $line"
  }
  foreach clock_name $clock_names {
    if {![dict exists $slew_limits $clock_name] || $value < [dict get $slew_limits $clock_name]} {
      dict set slew_limits $clock_name $value
    }
  }
}

set worst_slew 0.0
set worst_pin ""
set worst_sink_slew 0.0
set worst_sink ""
dict for {port_name trace} $traces {
  set clock_name [get_name [dict get $trace clock]]
  set over {}
  set worst 0.0
  foreach pin [lsort -unique [dict get $trace tree]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_here [get_full_name $pin]
    }
    if {[dict exists $slew_limits $clock_name] && $slew > [dict get $slew_limits $clock_name]} {
      lappend over [get_full_name $pin]
    }
  }
  dict for {pin info} [dict get $trace sinks] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_sink_slew} {
      set worst_sink_slew $slew
      set worst_sink [get_full_name $pin]
    }
  }
  if {$worst > $worst_slew} {
    set worst_slew $worst
    set worst_pin $worst_here
  }
  if {[dict exists $slew_limits $clock_name]} {
    verdict "clock slew from $port_name, worst tree pin" $worst [dict get $slew_limits $clock_name]
    if {[llength $over]} {
      puts "INFO  [llength $over] pins from $port_name over the limit, first [lrange $over 0 2]"
    }
  } else {
    puts [format "INFO  %-44s %9.1f ps  at %s" "clock slew from $port_name, worst tree pin" $worst $worst_here]
  }
}
if {![dict size $slew_limits]} {
  puts "INFO  The constraints set no clock-path slew limit (set_max_transition -clock_path), so clock slew is reported without a verdict."
}
puts [format "INFO  %-44s %9.1f ps  at %s" "worst clock slew at $corner" $worst_slew $worst_pin]
if {$corner eq "TT"} {
  puts [format "INFO  %-44s %9.1f ps  against %.1f ps at typical, at %s" "worst clock-pin slew at TT" \
          $worst_sink_slew $limit(CLOCK_PIN_SLEW_TT_PS) $worst_sink]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
if {$failures} {
  puts "RESULT FAIL  clock check $level $mode $corner, $failures failed"
  exit 1
}
puts "RESULT PASS  clock check $level $mode $corner"
