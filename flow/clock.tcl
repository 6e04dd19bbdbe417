# ============================================================================
# clock.tcl
# Clock tree helpers: macro clock pins and balancing
# ============================================================================

# ----------------------------------------------------------------------------
# Tree cells and macro clock pins
# ----------------------------------------------------------------------------

set clock_root_cell    BUFx12_ASAP7_75t_L
set clock_buffer_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_pins   {clk rclk wclk}

proc detach_macro_clocks {} {
  global macro_clock_pins
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $detached] macro clock pins"
  return $detached
}

# A macro clock pin loads as much as 50 flip-flops, so each macro gets a
# buffer of its own beside its pins. The buffer hangs on the net the given
# number of levels above the nearest leaf that the tree built from the
# pin's own clock net, which puts the macro at about the leaves' latency.
proc attach_macro_clocks {detached {levels 1}} {
  global clock_root_cell
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_root_cell]
  set leaves {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    dict set leaves [[$clock getNet] getName] 1
  }

  set pins_by_inst {}
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    dict lappend pins_by_inst $inst_name [list $pin_name $net_name]
  }

  set count 0
  dict for {inst_name pins} $pins_by_inst {
    set inst [$block findInst $inst_name]
    set net_name [lindex $pins 0 1]
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
      set box [[$inst findITerm [lindex $pin 0]] getBBox]
      incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
      incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }

    set best ""
    set best_distance 0
    foreach leaf [dict keys $leaves] {
      set driver [[$block findNet $leaf] getFirstOutput]
      if {$driver eq "NULL"} continue
      if {![clock_net_descends $driver $net_name]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name found for $inst_name"
    }
    set parent [[[$best getInst] findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
      set upper [[$parent getFirstOutput] getInst]
      if {[$upper findITerm A] eq "NULL"} break
      set parent [[$upper findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
    set output [odb::dbNet_create $block clknet_macro_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $output
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s on %s below %s" $inst_name [$output getName] [$parent getName]]
    incr count
  }
}

# True when the buffer that drives a leaf lies below the named clock net.
# The walk stops at a clock gate, so that an SRAM never hangs on a leaf behind
# a local gate, which would stop its clock with the gated registers.
proc clock_net_descends {driver root_name} {
  set seen 0
  while {$seen < 64} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} { return 0 }
    if {[$input getName] eq $root_name} { return 1 }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    incr seen
  }
  return 0
}

# ----------------------------------------------------------------------------
# Clock groups at the top
# ----------------------------------------------------------------------------

set delay_buffer_cell BUFx4_ASAP7_75t_L

# The regional gate or clock port above a clock pin, found by walking up
# through the tree's buffers.
proc clock_group_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [[lindex $ports 0] getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc gate_bank {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  if {[llength $gates] != 6} {
    error "expected six regional gates, found [llength $gates]"
  }
  return [lsort $gates]
}

proc gate_bank_centre {gates} {
  set xs {}
  set ys {}
  foreach gate $gates {
    set box [[[ord::get_db_block] findInst $gate] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [$box yMax]
  }
  return [list [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
               [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]]]
}

proc pin_latency {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return ""
}

# {group {pin latency_ps ...}} over every register and macro clock pin.
proc clock_group_latencies {corner} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [$master getName] eq "mlse_chan"} continue
    set latency [pin_latency $pin $corner]
    if {$latency eq ""} continue
    dict lappend groups [clock_group_of $iterm] [get_full_name $pin] $latency
  }
  return $groups
}

proc partition_clock_latency {chan_latency corner} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins u_ch*/core_clk] {
    lappend values [expr {[pin_latency $pin $corner] + $chan_latency}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc group_mean {group corner} {
  set latencies [clock_group_latencies $corner]
  if {![dict exists $latencies $group]} {
    error "no clock pins below $group"
  }
  set values [dict values [dict get $latencies $group]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc insert_delay_buffer {group index} {
  global delay_buffer_cell
  set block [ord::get_db_block]
  set inst [$block findInst $group]
  if {$inst ne "NULL"} {
    set net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
  } else {
    set port [$block findBTerm $group]
    set net [$port getNet]
    set box [$port getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set name [string map {. _} $group]
  set x [ord::dbu_to_microns [expr {$x + $index * 540}]]
  set y [ord::dbu_to_microns [expr {$y - 1080}]]
  insert_buffer -buffer_cell $delay_buffer_cell -net [$net getName] -location [list $x $y] \
    -buffer_name clkdelay_${name}_$index -net_name clkdelay_net_${name}_$index
}

# Delay buffers go in at a clock root (a regional gate or a clock port) until
# the latency that the measure command gives reaches the target. The first
# buffer measures the delay of one stage.
proc balance_clock_root {root target corner measure} {
  set before [{*}$measure $corner]
  set added 0
  if {$target - $before > 10} {
    insert_delay_buffer $root $added
    incr added
    estimate_parasitics -placement
    set stage [expr {[{*}$measure $corner] - $before}]
    set more [expr {max(0, int(round(($target - $before) / max($stage, 1.0))) - 1)}]
    for {set i 0} {$i < $more} {incr i} {
      insert_delay_buffer $root $added
      incr added
    }
    estimate_parasitics -placement
  }
  puts [format "%s: %.1f ps, %d delay buffers, now %.1f ps, target %.1f ps" \
    $root $before $added [{*}$measure $corner] $target]
}

proc pin_latency_named {name corner} {
  sta::worst_slack_cmd max
  return [pin_latency [get_pins $name] $corner]
}

proc report_clock_groups {chan_latency corner report} {
  sta::worst_slack_cmd max
  set lines [list [format "%-24s %6s %8s %8s %8s" group pins min mean max]]
  dict for {group entries} [clock_group_latencies $corner] {
    set values [dict values $entries]
    lappend lines [format "%-24s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
  foreach pin [get_pins u_ch*/core_clk] {
    set latency [pin_latency $pin $corner]
    lappend lines [format "%-24s %6s %8.1f %8.1f %8.1f (pin, then with the partition's %.1f ps)" \
      [get_full_name $pin] 1 $latency [expr {$latency + $chan_latency}] [expr {$latency + $chan_latency}] $chan_latency]
  }
  foreach gate [get_pins u_gate_*/CLK] {
    lappend lines [format "%-24s %6d %8.1f" [get_full_name $gate] 1 [pin_latency $gate $corner]]
  }
  write_file $report "[join $lines \n]\n"
  puts [join $lines "\n"]
}

proc report_clock_latency_summary {report} {
  report_clock_skew -digits 1 > $report
  report_clock_skew -hold -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
  puts [read_file $report]
}
