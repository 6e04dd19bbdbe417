# ============================================================================
# liberty_check.tcl
# Port timing of a level, flat or from its model
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set view   $::env(VIEW)
set level  $::env(LEVEL)
set corner $::env(CORNER)
set table  $::env(TABLE)
# The operating point at the ports, which the clock port never takes:
#   ideal  zero delay and slew at every data input, the constraints' loads
#   sdc    the constraints' driving cell on every data input and their loads
#   slow   HB1xp67_ASAP7_75t_L on every data input and the constraints' loads
#   weak   BUFx2_ASAP7_75t_L on every data input and four times the loads
# scripts/calibrate_liberty.py calibrates the views at ideal, sdc and slow;
# weak is a point that no calibration sees, whose input transitions lie
# between those of sdc and slow.
set point  [expr {[info exists ::env(POINT)] ? $::env(POINT) : "ideal"}]
if {$point ni {ideal sdc slow weak}} {
  error "POINT must be ideal, sdc, slow or weak, not $point"
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

switch $level {
  chan    { set design mlse_chan }
  top     { set design amakihi_top }
  default { error "LEVEL must be chan or top, not $level" }
}
if {$view ni {flat model}} {
  error "VIEW must be flat or model, not $view"
}
set sdc $project_dir/constraints/${design}_func.sdc
require_file $sdc

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit's Liberty files repeat one harmless warning thousands of times.
suppress_msg 1212

if {$view eq "model"} {
  set model   $::env(MODEL)
  set wrapper $::env(WRAPPER)
  require_file $model
  require_file $wrapper
  if {$point ne "ideal"} {
    # The driving cell's own view
    foreach lib [liberty_files $corner $place_vts] {
      read_liberty $lib
    }
  }
  read_liberty $model
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  set chan_netlist $::env(CHAN_NETLIST)
  set chan_spef    $::env(CHAN_SPEF)
  set netlists [list $chan_netlist]
  if {$level eq "top"} {
    lappend netlists $::env(TOP_NETLIST)
  }
  foreach path [concat $netlists $chan_spef] {
    require_file $path
  }

  foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files]] {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design

  # The top is timed flat, with each partition's own parasitics under its
  # instance, as in the flat timing check.
  if {$level eq "top"} {
    set top_spef $::env(TOP_SPEF)
    require_file $top_spef
    read_spef $top_spef
    set partitions [get_cells -filter "ref_name == mlse_chan" *]
    if {[llength $partitions] != 4} {
      error "expected four mlse_chan instances, found [llength $partitions]"
    }
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $chan_spef
    }
  } else {
    read_spef $chan_spef
  }
}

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

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The level's functional constraints less their port delays, driving cells
# and uncertainty, so that both views are measured from a zero delay at
# every port and keep the same clocks, loads, case values, exceptions and
# derates. The model view takes the derates on the model's own arcs, as a
# parent does, and a derate on a cell that it does not hold matches nothing.
# The port delays need at_mean_arrival, so the file that defines it is left
# out with them.
set dropped {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty source}
set command ""
foreach line [split [read_file $sdc] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {![regexp {^[\w:]+} $words first] || $first in $dropped || [string match *at_mean_arrival* $words]} continue
  uplevel #0 $words
}

set clocks [all_clocks]
if {![llength $clocks]} {
  error "no clock in $sdc"
}
set_propagated_clock $clocks

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

if {$point ne "ideal"} {
  set driver ""
  set load ""
  foreach line [split [read_file $sdc] "\n"] {
    regexp {^set_driving_cell\s+-lib_cell\s+(\S+)} $line -> driver
    regexp {^set_load\s+([0-9.]+)\s+\[all_outputs\]} $line -> load
  }
  if {$driver eq "" || $load eq ""} {
    error "$sdc has no set_driving_cell or no set_load on all outputs"
  }
  if {$point eq "slow"} {
    set driver HB1xp67_ASAP7_75t_L
  } elseif {$point eq "weak"} {
    set driver BUFx2_ASAP7_75t_L
    set load [expr {4 * $load}]
  }
  set_driving_cell -lib_cell $driver $inputs
  set_load $load $outputs
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# Setup and hold are the data delay from the port less the capture clock
# latency, plus the check's own margin (the reverse for hold), as Liberty
# defines them. The clock to output is the arrival at the port. Only paths
# that start and end on the same clock are kept, so each figure belongs to
# the clock that the model relates the port to. One search a port and
# transition gives the latest paths (setup, clock to output) and the
# earliest (hold, earliest clock to output) together, each path end naming
# its own; on the partition this gave the same tables, byte for byte, as
# one search each, in about 30% less time.
set rows {}
proc record {port check clock transition value endpoint} {
  global rows
  set key [list $port $check $clock $transition]
  if {![dict exists $rows $key] || $value > [lindex [dict get $rows $key] 0]} {
    dict set rows $key [list $value $endpoint]
  }
}

proc same_clock {end} {
  set start_clock [get_property $end startpoint_clock]
  set end_clock   [get_property $end endpoint_clock]
  if {$start_clock eq "" || $end_clock eq ""} {
    return ""
  }
  set name [get_name $end_clock]
  return [expr {[get_name $start_clock] eq $name ? $name : ""}]
}

# Times of path ends are in seconds whatever the session's units.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The ports take a zero delay from one clock at a time. With every clock at
# once, the worst path to an endpoint would often start on another clock
# and be dropped, taking the figure of its own clock with it.
foreach clock $clocks {
  set_input_delay  0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                  -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_check] && ![$end is_gated_clock] && ![$end is_path_delay]} continue
        set domain [same_clock $end]
        if {$domain eq ""} continue
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set arrival [ps [$end data_arrival_time]]
        set latency [ps [$end target_clk_delay]]
        set margin  [ps [$end margin]]
        if {$check eq "setup"} {
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set value [expr {$latency - $arrival + $margin}]
        }
        record $name $check $domain $transition $value [get_full_name [get_property $end endpoint]]
      }
    }
  }

  foreach port $outputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_to $port -path_delay min_max \
                  -group_path_count 100 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_output_delay]} continue
        set domain [same_clock $end]
        if {$domain eq ""} continue
        set value [ps [$end data_arrival_time]]
        if {[$end min_max] eq "max"} {
          set check clock_to_output
        } else {
          set check clock_to_output_min
          set value [expr {-$value}]
        }
        record $name $check $domain $transition $value [get_full_name [get_property $end startpoint]]
      }
    }
  }

  unset_input_delay  -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The earliest clock to output was kept as its negative, so that one rule
# keeps the worst of every figure.
set channel [open $table w]
puts $channel "port,check,clock,transition,ps,through"
set count 0
foreach key [lsort [dict keys $rows]] {
  lassign $key port check clock transition
  lassign [dict get $rows $key] value through
  if {$check eq "clock_to_output_min"} {
    set value [expr {-$value}]
  }
  puts $channel [format "%s,%s,%s,%s,%.2f,%s" $port $check $clock $transition $value $through]
  incr count
}
close $channel

# The transition at each data input, which indexes the calibrated
# constraint tables.
set slew_table [file rootname $table].slews.csv
set channel [open $slew_table w]
puts $channel "port,transition,ps"
foreach port $inputs {
  foreach transition {rise fall} {
    puts $channel [format "%s,%s,%.3f" [get_full_name $port] $transition [get_property $port slew_max_$transition]]
  }
}
close $channel

puts "$view view of $design at $corner ($point point): $count figures on [llength $inputs] inputs and [llength $outputs] outputs in $table"
if {!$count} {
  error "no port figure measured"
}
