# ============================================================================
# clock_chan.tcl
# Partition clock branches, local gates and hold repair
# ============================================================================

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}

# The net on the first signal input of the cell that drives a net, or NULL.
proc net_above {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[is_clock_gate $inst]} {
    return [[$inst findITerm CLK] getNet]
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

# The local gate above a clock net, or an empty string for a free branch.
proc gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_clock_gate [$driver getInst]]} {
      return [[$driver getInst] getName]
    }
    set net [net_above $net]
  }
  return ""
}

# Clock nets that feed flip-flops directly, by branch: free or gated.
proc register_leaves {} {
  set leaves {free {} gated {}}
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_flop $inst]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[$net getFirstOutput] eq "NULL"} continue
    if {[gate_above $net] eq ""} {
      dict lappend leaves free $net
    } else {
      dict lappend leaves gated $net
    }
  }
  return $leaves
}

# Clock pins of the flip-flops below a gated net, through its own tree.
proc clock_pins_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend pins $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $pins
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc clock_latency_ps {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [pin_latency $pin $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc free_register_latency {corner} {
  sta::worst_slack_cmd max
  set values {}
  foreach net [dict get [register_leaves] free] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
        lappend values [clock_latency_ps $iterm $corner]
      }
    }
  }
  return [mean $values]
}

# Mean arrival at the loads of a tree net.
proc net_arrival {net corner} {
  set values {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set latency [clock_latency_ps $iterm $corner]
      if {$latency ne ""} {
        lappend values $latency
      }
    }
  }
  return [mean $values]
}

# Tree nets from a leaf up to the net below the root buffer.
proc nets_above_leaf {leaf} {
  set nets {}
  for {set net $leaf} {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {set net [net_above $net]} {
    lappend nets $net
  }
  return $nets
}

# The net on which a branch whose own delay is OFFSET lands closest to TARGET.
proc best_net {nets offset target corner} {
  set best [lindex $nets 0]
  set best_error ""
  foreach net $nets {
    set error [expr {abs([net_arrival $net $corner] + $offset - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Hangs a buffer on a tree net beside the net's driver, so that the net
# itself gains only a pin and a short wire and the buffer drives the long
# wire to its loads.
proc hang_buffer {buffer net} {
  move_pins [list [$buffer findITerm A]] $net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wide leaves
# ----------------------------------------------------------------------------

# The tree builder bounds a cluster's diameter by its sinks alone, and a
# leaf whose driver stands off to one side gave 76 ps of clock-pin slew at
# TT. Every leaf whose sinks and driver span more than the limit (half
# perimeter) is split in two along its longer side, and the second half gets
# a driver of the same size on the same parent net.
proc split_wide_leaves {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set split 0
  foreach kind {free gated} {
    foreach net [dict get [register_leaves] $kind] {
      set driver [[$net getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      if {$parent eq "NULL"} continue
      set sinks {}
      lassign [$driver getLocation] x_min y_min
      set x_max $x_min
      set y_max $y_min
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_centre $iterm] x y
        lappend sinks [list $x $y $iterm]
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
      }
      if {[llength $sinks] < 2 || ($x_max - $x_min) + ($y_max - $y_min) <= $limit} continue

      set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
      set sinks [lsort -integer -index $axis $sinks]
      set half  [lrange $sinks [expr {[llength $sinks] / 2}] end]
      lassign [$driver getLocation] driver_x driver_y
      set near_start [expr {abs([lindex $sinks 0 $axis] - [lindex [list $driver_x $driver_y] $axis])}]
      set near_end   [expr {abs([lindex $sinks end $axis] - [lindex [list $driver_x $driver_y] $axis])}]
      if {$near_end < $near_start} {
        set half [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
      }

      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$split]
      set output [odb::dbNet_create $block clknet_split_$split]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      foreach sink $half {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
      $buffer setPlacementStatus PLACED
      incr split
    }
  }
  puts "Split $split leaves wider than $limit_um um"
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its pins, which first hangs two
# levels above the nearest free leaf. Once its own delay is known it moves to
# the level of that leaf's branch where the SRAM meets the free registers'
# mean latency. Placed beside the tree net's driver instead, even a BUFx12
# gave 87 ps of slew at the SRAM pins at TT.
proc hang_sram_clocks {detached cell corner} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set leaves [dict get [register_leaves] free]

  set pins_by_inst {}
  foreach entry $detached {
    lassign $entry inst_name pin_name
    dict lappend pins_by_inst $inst_name $pin_name
  }

  set hung {}
  set count 0
  dict for {inst_name pin_names} $pins_by_inst {
    set inst [$block findInst $inst_name]
    set sum_x 0
    set sum_y 0
    foreach pin_name $pin_names {
      lassign [iterm_centre [$inst findITerm $pin_name]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pin_names]}]
    set pin_y [expr {$sum_y / [llength $pin_names]}]
    set nets [nets_above_leaf [nearest_leaf $leaves $pin_x $pin_y]]

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
    set output [odb::dbNet_create $block clknet_macro_$count]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $output
    }
    move_pins [list [$buffer findITerm A]] [lindex $nets [expr {min(2, [llength $nets] - 1)}]]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend hung [list $inst_name $buffer [$inst findITerm [lindex $pin_names 0]] $nets]
    incr count
  }
  estimate_parasitics -placement

  sta::worst_slack_cmd max
  set target [free_register_latency $corner]
  set moves {}
  foreach entry $hung {
    lassign $entry inst_name buffer pin nets
    set input [$buffer findITerm A]
    set offset [expr {[clock_latency_ps $pin $corner] - [net_arrival [$input getNet] $corner]}]
    lappend moves [list $inst_name $buffer [best_net $nets $offset $target $corner]]
  }
  foreach move $moves {
    lassign $move inst_name buffer net
    move_pins [list [$buffer findITerm A]] $net
    puts [format "%s on %s" $inst_name [$net getName]]
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Local gates
# ----------------------------------------------------------------------------

# The tree builder puts the local gates' clock pins on a macro tree of their
# own, so their registers do not follow the free ones. Each gate is moved onto
# the branch of its nearest free leaf. A level of that branch is worth about
# 50 ps, so the gate goes through a buffer of its own to the latest net on
# which its registers are not later than the free registers' mean, and delay
# buffers in front of its clock pin make up the rest.
proc hang_gate_clocks {corner report} {
  set block  [ord::get_db_block]
  set leaves [dict get [register_leaves] free]

  sta::worst_slack_cmd max
  set target [free_register_latency $corner]
  set gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set clock [$inst findITerm CLK]
    set pins  [clock_pins_below [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    set before [mean [lmap pin $pins {clock_latency_ps $pin $corner}]]
    set offset [expr {$before - [clock_latency_ps $clock $corner]}]
    lassign [iterm_centre $clock] x y
    set nets [nets_above_leaf [nearest_leaf $leaves $x $y]]
    dict set gates [$inst getName] [list $inst $nets $before [best_net $nets $offset $target $corner]]
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  dict for {name entry} $gates {
    lassign $entry inst nets before net
    set clock  [$inst findITerm CLK]
    set buffer [odb::dbInst_create $block $master clkbuf_gate_$count]
    set output [odb::dbNet_create $block clknet_gate_$count]
    $output setSigType CLOCK
    $clock disconnect
    [$buffer findITerm Y] connect $output
    $clock connect $output
    hang_buffer $buffer $net
    dict set gates $name [list $inst $nets $before $net $buffer]
    incr count
  }
  remove_idle_clock_buffers
  estimate_parasitics -placement

  # Level at or before the target, measured in place
  sta::worst_slack_cmd max
  set target [free_register_latency $corner]
  dict for {name entry} $gates {
    lassign $entry inst nets before net buffer
    set pins   [clock_pins_below [[$inst findITerm GCLK] getNet]]
    set offset [expr {[mean [lmap pin $pins {clock_latency_ps $pin $corner}]] - [net_arrival $net $corner]}]
    set chosen [lindex $nets end]
    foreach candidate $nets {
      if {[net_arrival $candidate $corner] + $offset <= $target + 3.0} {
        set chosen $candidate
        break
      }
    }
    dict set gates $name [list $inst $nets $before $chosen $buffer]
  }
  dict for {name entry} $gates {
    lassign $entry inst nets before net buffer
    hang_buffer $buffer $net
  }
  estimate_parasitics -placement

  # Delay buffers: one on every gate that is early by more than half a
  # stage, then the rest at the stage delay that the first one showed
  set stage_estimate 15.0
  sta::worst_slack_cmd max
  set target [free_register_latency $corner]
  set early {}
  dict for {name entry} $gates {
    set inst [lindex $entry 0]
    set pins [clock_pins_below [[$inst findITerm GCLK] getNet]]
    set latency [mean [lmap pin $pins {clock_latency_ps $pin $corner}]]
    if {$target - $latency > $stage_estimate / 2} {
      dict set early $name $latency
      insert_gate_delay $inst
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [free_register_latency $corner]
  dict for {name latency} $early {
    set inst [lindex [dict get $gates $name] 0]
    set pins [clock_pins_below [[$inst findITerm GCLK] getNet]]
    set now   [mean [lmap pin $pins {clock_latency_ps $pin $corner}]]
    set stage [expr {max($now - $latency, 5.0)}]
    set more  [expr {int(floor(($target - $now) / $stage + 0.3))}]
    for {set index 0} {$index < $more} {incr index} {
      insert_gate_delay $inst
    }
  }
  estimate_parasitics -placement

  sta::worst_slack_cmd max
  set target [free_register_latency $corner]
  set lines [list [format "%-52s %8s %6s %7s %8s" gate before level buffers after]]
  dict for {name entry} $gates {
    lassign $entry inst nets before net
    set pins  [clock_pins_below [[$inst findITerm GCLK] getNet]]
    set after [mean [lmap pin $pins {clock_latency_ps $pin $corner}]]
    set buffers 0
    set upper [[$inst findITerm CLK] getNet]
    while {$upper ne "NULL" && $upper ne $net} {
      incr buffers
      set upper [net_above $upper]
    }
    lappend lines [format "%-52s %8.1f %6d %7d %8.1f" $name $before [lsearch $nets $net] $buffers $after]
  }
  lappend lines [format "free register mean %.1f ps at %s" $target $corner]
  write_file $report "[join $lines "\n"]\n"
  puts [join $lines "\n"]
}

# One delay buffer in front of a local gate's clock pin, beside the gate.
proc insert_gate_delay {inst} {
  global gate_delay_count
  if {![info exists gate_delay_count]} {
    set gate_delay_count 0
  }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set clock  [$inst findITerm CLK]
  set buffer [odb::dbInst_create $block $master clkdelay_gate_$gate_delay_count]
  set output [odb::dbNet_create $block clknet_delay_gate_$gate_delay_count]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$clock getNet]
  [$buffer findITerm Y] connect $output
  $clock disconnect
  $clock connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr gate_delay_count
}

# Tree buffers left without loads, such as the macro tree of the local gates
# once they have moved, are taken out from the bottom up.
proc remove_idle_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set more 1
  while {$more} {
    set more 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$output getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set more 1
    }
  }
  puts "Removed $removed clock buffers without loads"
}

# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------

proc clock_branch {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return port
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return other
  }
  return [expr {[gate_above [$clock getNet]] eq "" ? "free" : "gated"}]
}

proc clock_pin_latency {pin corner} {
  if {$pin eq "" || ![get_property $pin is_register_clock]} {
    return ""
  }
  return [format %.1f [pin_latency $pin $corner]]
}

proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Hold paths under the margin before repair, one a endpoint, grouped by the
# launching and capturing branch (free, gated, SRAM, port) and by scan input.
proc report_hold_endpoints {margin corner report} {
  sta::worst_slack_cmd min
  set groups {}
  set lines {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[get_property $start is_port]} {
      set launch port
      set launch_latency ""
    } else {
      set launch [clock_branch $start]
      set launch_latency [clock_pin_latency [register_clock_pin $start] $corner]
    }
    if {[get_property $end is_port]} {
      set capture port
      set capture_latency ""
    } else {
      set capture [clock_branch $end]
      set capture_latency [clock_pin_latency [register_clock_pin $end] $corner]
      if {[get_property $end lib_pin_name] eq "SI"} {
        append capture " scan"
      }
    }
    set key "$launch to $capture"
    dict lappend groups $key [list $slack $launch_latency $capture_latency]
    lappend lines [format "%8.1f %8s %8s  %-14s %s" $slack $launch_latency $capture_latency $key [get_full_name $end]]
  }

  set summary [list [format "%-24s %8s %10s %10s %10s" "launch to capture" endpoints "worst ps" "launch ps" "capture ps"]]
  set total 0
  foreach key [lsort [dict keys $groups]] {
    set entries [dict get $groups $key]
    set slacks   [lmap entry $entries {lindex $entry 0}]
    set launches [lsearch -all -inline -not [lmap entry $entries {lindex $entry 1}] ""]
    set captures [lsearch -all -inline -not [lmap entry $entries {lindex $entry 2}] ""]
    lappend summary [format "%-24s %8d %10.1f %10s %10s" $key [llength $entries] \
      [tcl::mathfunc::min {*}$slacks] \
      [expr {[llength $launches] ? [format %.1f [mean $launches]] : "-"}] \
      [expr {[llength $captures] ? [format %.1f [mean $captures]] : "-"}]]
    incr total [llength $entries]
  }
  lappend summary [format "%-24s %8d   (slack under %.1f ps at %s)" total $total $margin $corner]
  write_file $report "[join $summary \n]\n\n[join [lsort -real -index 0 $lines] \n]\n"
  puts [join $summary \n]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set hold_buffer_cell BUFx2_ASAP7_75t_R

# Hold buffers are RVT, which leak less than LVT and give more delay a
# buffer. Every other buffer is barred while hold is repaired. The resizer
# prunes buffers of a Vt that the design hardly uses, which would leave it
# none, so pruning is off for this step.
proc repair_hold_rvt {} {
  global hold_buffer_cell hold_margin
  set others [get_lib_cells -quiet {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
  set hold   [get_lib_cells */$hold_buffer_cell]
  set_dont_use $others
  unset_dont_use $hold
  set_opt_config -disable_buffer_pruning true
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  set_opt_config -disable_buffer_pruning false
  unset_dont_use $others
  set_dont_use $hold
}
