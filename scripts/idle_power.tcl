# ============================================================================
# idle_power.tcl
# Standard-cell power with every region stopped against full load
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

proc stop {message} {
  puts "FAIL idle_power: $message"
  exit 1
}

foreach name {CHAN_NETLIST TOP_NETLIST CHAN_SPEF TOP_SPEF PARASITICS FULL_SAIF STOPPED_SAIF
              SAIF_SCOPE IDLE_POWER_MAX_PCT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach name {CHAN_NETLIST TOP_NETLIST CHAN_SPEF TOP_SPEF FULL_SAIF STOPPED_SAIF} {
  if {![file exists $::env($name)]} {
    stop "no file $::env($name) for $name"
  }
}

set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Runs a command and returns what it printed.
proc capture {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$code} {
    stop "$args: $message"
  }
  return $text
}

# ============================================================================
# Design
# ============================================================================

suppress_msg 1212
foreach lib [concat [liberty_files SS {L R SL}] [macro_liberty_files]] {
  read_liberty $lib
}
if {[catch {
  read_verilog $::env(CHAN_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design amakihi_top
} message]} {
  stop "cannot link the netlists: $message"
}

# A connected leaf without a Liberty cell would drop out of the sum without
# a word. Unconnected ones are taps or fill and are left out.
set leaves {}
set boxes  {}
set macros {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell ni {"" NULL}} {
    lappend leaves $inst
    if {[get_name $cell] in $macro_names} {
      lappend macros $inst
    }
  } elseif {[llength [get_pins -quiet -of_objects $inst]]} {
    lappend boxes [get_full_name $inst]
  }
}
if {[llength $boxes]} {
  stop "[llength $boxes] instances have no Liberty cell, such as [lindex $boxes 0]"
}
if {![llength $leaves]} {
  stop "the linked design has no cells"
}

# Boundary loads and drivers come from the functional constraints. The
# clocks are then deleted, because OpenSTA gives clock pins their clock's
# rate in place of the activity file, so every rate comes from simulation.
if {[catch {read_sdc $project_dir/constraints/amakihi_top_func.sdc} message]} {
  stop "cannot read the constraints: $message"
}
set periods {}
foreach clock {core_clk cfg_clk tb_clk} {
  dict set periods $clock [sta::time_ui_sta [get_property [get_clocks $clock] period]]
}
delete_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

set partitions [get_cells -filter "ref_name == mlse_chan"]
if {![llength $partitions]} {
  stop "amakihi_top instantiates no mlse_chan"
}
if {[catch {
  read_spef $::env(TOP_SPEF)
  foreach inst $partitions {
    read_spef -path [get_full_name $inst] $::env(CHAN_SPEF)
  }
} message]} {
  stop "cannot read the parasitics: $message"
}
if {![regexp {Found (\d+) unannotated drivers} [capture report_parasitic_annotation] -> unextracted]} {
  stop "no parasitic annotation figure"
}

# ============================================================================
# Clock trees
# ============================================================================

# Pins of the tree below the given driver pins or ports: the loads of each
# net, followed through buffers and inverters, and through clock gates when
# asked. Gates that end the walk are returned apart.
proc clock_tree {roots through_gates} {
  set tree  {}
  set gates {}
  set queue $roots
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    lappend tree $driver
    if {[get_property $driver direction] eq "input"} {
      set net [get_nets [get_full_name $driver]]
    } else {
      set net [get_nets -of_objects $driver]
    }
    foreach load [sta::net_load_pins $net] {
      lappend tree $load
      if {[catch {get_cells -of_objects $load} inst] || $inst eq ""} continue
      set cell [get_lib_cells -of_objects $inst]
      set gate [string match ICG* [get_name $cell]]
      if {$gate && !$through_gates} {
        lappend gates $inst
      } elseif {$gate || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
      }
    }
  }
  return [list $tree $gates]
}

# The trunk ends at the six regional gates. Below them the walk stops again
# at the partitions' local gates, whose trees run only while their enables
# are high, so they are held to the clock rate only when stopped.
set regional_names {u_gate_ch0.u_icg u_gate_ch1.u_icg u_gate_ch2.u_icg u_gate_ch3.u_icg
                    u_gate_dist.u_icg u_gate_stat.u_icg}
lassign [clock_tree [get_ports core_clk] 0] trunk regional_gates
set found [lsort -unique [lmap gate $regional_gates { get_full_name $gate }]]
if {$found ne [lsort $regional_names]} {
  stop "the core clock trunk ends at [llength $found] gates ([lrange $found 0 7]), not at the six regional gates"
}
set gated_roots [get_pins -of_objects $regional_gates -filter "direction == output"]
lassign [clock_tree $gated_roots 0] gated local_gates
set local_gates [lsort -unique $local_gates]
set strays [lsearch -all -inline -not [lmap gate $local_gates { get_full_name $gate }] {u_ch[0-3]/*u_local_gate_*}]
if {[llength $strays]} {
  stop "[llength $strays] clock gates below the regional gates are not local gates of a partition, first [lindex $strays 0]"
}
set local_roots [get_pins -quiet -of_objects $local_gates -filter "direction == output"]
set trees [dict create \
  trunk [list core_clk $trunk] \
  gated [list core_clk $gated] \
  cfg   [list cfg_clk [lindex [clock_tree [get_ports cfg_clk] 1] 0]] \
  tb    [list tb_clk [lindex [clock_tree [get_ports tb_clk] 1] 0]]]
if {[llength $local_roots]} {
  dict set trees local [list core_clk [lindex [clock_tree $local_roots 1] 0]]
}

# The placed database has no clock tree yet, so a gated clock net drives
# thousands of pins with a slew of several ns. OpenSTA holds a pin to one
# toggle per slew, which would hide most of the clock activity. For such
# trials every clock tree pin is given the slew that CLOCK_SLEW names.
if {[info exists ::env(CLOCK_SLEW)] && $::env(CLOCK_SLEW) ne ""} {
  set tree_pins {}
  dict for {key entry} $trees {
    lappend tree_pins {*}[lindex $entry 1]
  }
  set_assigned_transition $::env(CLOCK_SLEW) [lsort -unique $tree_pins]
}

set tree_names [dict create \
  trunk "core_clk trunk to the regional gates" \
  gated "core_clk from the [llength $regional_gates] regional gates to the local gates" \
  local "core_clk below the [llength $local_gates] local gates" \
  cfg   "cfg_clk tree" \
  tb    "tb_clk tree"]

# ============================================================================
# Activity and power
# ============================================================================

set drivers [concat [get_pins -of_objects $leaves -filter "direction == output"] \
                    [get_ports -filter "direction == input"]]

proc fed_by_sram {inst} {
  global macros
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    foreach driver [sta::net_driver_pins $net] {
      if {[get_cells -quiet -of_objects $driver] ni $macros} {
        return 0
      }
    }
  }
  return 1
}

proc density {object} {
  return [lindex [get_property $object activity] 0]
}

# Reads one activity file, checks every clock tree against its expected
# rate (zero for the gated trees when stopped), and returns the figures.
proc analyse {state saif} {
  global drivers trees tree_names periods macros
  set text [capture read_saif -scope $::env(SAIF_SCOPE) $saif]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
    stop "$saif annotates no pin under $::env(SAIF_SCOPE)"
  }

  # OpenSTA propagates no activity out of a macro, whatever the file says,
  # and a cell fed only from SRAM outputs inherits that. Those nets are
  # counted apart. They hold still when stopped, so leaving them out can
  # only lower the full-load figure.
  set missing {}
  set behind_sram 0
  foreach pin $drivers {
    if {[lindex [get_property $pin activity] 2] in {saif constant}} continue
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne "" && ($inst in $macros || [fed_by_sram $inst])} {
      incr behind_sram
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  set nets [llength $drivers]
  set covered [expr {$nets - $behind_sram - [llength $missing]}]
  result [expr {![llength $missing]}] "${state}_annotation" \
    "$annotated pins read from the activity file, $covered of $nets nets driven by an annotated pin, $behind_sram driven by SRAM outputs, [llength $missing] others [lrange $missing 0 2]"

  dict for {key entry} $trees {
    lassign $entry clock pins
    set expected [expr {2.0 / [dict get $periods $clock]}]
    if {$state eq "stopped" && $key in {gated local}} {
      set expected 0.0
    }
    set low  Inf
    set high 0.0
    set sum  0.0
    set off  {}
    foreach pin $pins {
      set value [density $pin]
      set low  [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
      set sum  [expr {$sum + $value}]
      if {$state eq "full" && $key eq "local"} {
        set wrong [expr {$value > 1.01 * $expected}]
      } else {
        set wrong [expr {abs($value - $expected) > 0.01 * $expected}]
      }
      if {$wrong} {
        lappend off [get_full_name $pin]
      }
    }
    if {$state eq "full" && $key eq "local"} {
      set text [format "mean %.4g, at most %.4g" [expr {$sum / max(1, [llength $pins]) * 1e-9}] [expr {$expected * 1e-9}]]
    } else {
      set text [format "expected %.4g" [expr {$expected * 1e-9}]]
    }
    result [expr {![llength $off]}] "${state}_clock_$key" \
      [format "%d pins of the %s at %.4g to %.4g toggles/ns, %s %s" [llength $pins] \
         [dict get $tree_names $key] [expr {$low * 1e-9}] [expr {$high * 1e-9}] $text [lrange $off 0 2]]
  }

  set scene  [sta::cmd_scene]
  set design [lrange [sta::design_power $scene] 0 3]
  set memory {0.0 0.0 0.0 0.0}
  foreach inst $macros {
    set memory [lmap sum $memory part [lrange [sta::instance_power $inst $scene] 0 3] {
      expr {$sum + $part}
    }]
  }
  set cells [lmap all $design part $memory { expr {$all - $part} }]
  return [list $annotated $cells $memory]
}

puts "Standard-cell power at SS, whole design flat ([llength $partitions] partitions and the top)."
puts "The [llength $macros] SRAM macros are left out and shown apart."
puts "$unextracted of [llength $drivers] drivers have no parasitics."
if {$::env(PARASITICS) ne "extracted"} {
  puts "NOTE parasitics $::env(PARASITICS), not extracted: the figures are estimates."
}
if {[info exists ::env(CLOCK_SLEW)] && $::env(CLOCK_SLEW) ne ""} {
  puts "NOTE no clock tree: every clock tree pin held at a slew of $::env(CLOCK_SLEW) ps."
}
puts ""

set full    [analyse full $::env(FULL_SAIF)]
set stopped [analyse stopped $::env(STOPPED_SAIF)]
if {[lindex $full 0] != [lindex $stopped 0]} {
  stop "the two activity files annotate different pins ([lindex $full 0] and [lindex $stopped 0])"
}

# ============================================================================
# Report
# ============================================================================

proc mw {watts} {
  return [format "%10.3f" [expr {$watts * 1e3}]]
}

puts ""
puts [format "%-10s %10s %10s %10s %10s %12s" State Internal Switching Leakage Total "SRAMs (mW)"]
foreach state {full stopped} {
  lassign [set $state] annotated cells memory
  puts [format "%-10s %s %s %s %s %12s" $state {*}[lmap value $cells { mw $value }] [mw [lindex $memory 3]]]
}

set full_total    [lindex $full 1 3]
set stopped_total [lindex $stopped 1 3]
if {!($full_total > 0.0)} {
  stop "no standard-cell power at full load"
}
set ratio [expr {100.0 * $stopped_total / $full_total}]
puts ""
result [expr {$ratio <= $::env(IDLE_POWER_MAX_PCT)}] idle_power \
  [format "stopped %.2f%% of full load (%.3f of %.3f mW), limit %s%%" $ratio \
     [expr {$stopped_total * 1e3}] [expr {$full_total * 1e3}] $::env(IDLE_POWER_MAX_PCT)]

if {$failures} {
  exit 1
}
