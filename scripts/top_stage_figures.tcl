# ============================================================================
# top_stage_figures.tcl
# Cells, clocks, slack and power of a top stage
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $project_dir flow clock.tcl]

set db         $::env(DB)
set chan_views $::env(CHAN_VIEWS)
set chan_dir   $::env(CHAN_DIR)
set report     $::env(REPORT)

read_db $db
source $platform_dir/liberty_suppressions.tcl
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files] \
                 [list $chan_views/mlse_chan_$corner.lib]] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_input_delay -clock core_clk 0 [get_ports scan_en]
free_scan_enable
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[catch {estimate_parasitics -global_routing} message]} {
  set parasitics placement
  estimate_parasitics -placement
} else {
  set parasitics "global route"
}

set lines [list "Database      $db" "Parasitics    $parasitics" ""]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Clock cells drive a clock net. Hold cells are the repair's (hold*), and
# delay stages the balance's (clkpad_*, clkdelay_*).
set groups {}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set group logic
  if {[string match ICG* [$master getName]]} {
    set group clock
  } elseif {[regexp {^clk(pad|delay)} $name]} {
    set group delay_stage
  } elseif {[regexp {^hold[0-9]} $name]} {
    set group hold
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set group clock
      }
    }
  }
  if {$group eq "logic" && [$master isSequential]} {
    set group register
  }
  dict lappend groups $group $name
  if {$group in {clock delay_stage hold}} {
    dict incr masters "$group [regsub {_ASAP7_75t_.*} [$master getName] {}]"
  }
}
set total 0
lappend lines [format "%-14s %8s" Group Cells]
foreach group {register logic clock delay_stage hold} {
  set count [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
  incr total $count
  lappend lines [format "%-14s %8d" $group $count]
}
lappend lines [format "%-14s %8d" total $total] ""
foreach key [lsort [dict keys $masters]] {
  lappend lines [format "  %-26s %6d" $key [dict get $masters $key]]
}
lappend lines ""

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core insertion and skew take in the partitions' own range of clock pins,
# from their timing views, as the tree stage balances them.
lassign [read_file $chan_dir/mlse_chan_latency_range_SS.txt] chan_min chan_max
set core_pins {}
dict for {group entries} [clock_group_latencies SS] {
  set values [dict values $entries]
  if {[string match u_gate_* $group]} {
    lappend core_pins {*}$values
  }
  lappend lines [format "%-22s %6d pins %7.1f to %7.1f ps at SS" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach pin [get_pins u_ch*/core_clk] {
  set latency [pin_latency $pin SS]
  lappend core_pins [expr {$latency + $chan_min}] [expr {$latency + $chan_max}]
  lappend lines [format "%-22s pin %7.1f ps, sinks %7.1f to %7.1f ps at SS" [get_full_name $pin] $latency \
    [expr {$latency + $chan_min}] [expr {$latency + $chan_max}]]
}
set gate_arrivals [lmap pin [get_pins u_gate_*.u_icg/CLK] { pin_latency $pin SS }]
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [get_property $pin slew_max]
}
lappend lines "" \
  [format "core insertion   %7.1f ps at SS" [tcl::mathfunc::max {*}$core_pins]] \
  [format "core skew        %7.1f ps at SS" [expr {[tcl::mathfunc::max {*}$core_pins] - [tcl::mathfunc::min {*}$core_pins]}]] \
  [format "gate arrivals    %7.1f ps spread at SS" [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]] \
  [format "clock-pin slew   %7.1f ps worst over the corners" [tcl::mathfunc::max {*}$slews]] ""

# ----------------------------------------------------------------------------
# Slack and power
# ----------------------------------------------------------------------------

proc worst_slack_at {delay corner} {
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
  return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

foreach corner {SS FF} {
  lappend lines [format "%-2s setup %8.1f ps  hold %8.1f ps" $corner \
    [worst_slack_at max $corner] [worst_slack_at min $corner]]
}
lappend lines ""

# Default activity: 0.1 at the inputs, propagated through the logic, every
# clock at its own rate. The top's own cells only, the partitions' power is
# their own run's.
set corner [sta::find_scene TT]
lappend lines [format "%-14s %10s" Group "mW at TT"]
set design [sta::design_power $corner]
lappend lines [format "%-14s %10.3f" "with SRAMs" [expr {[lindex $design 3] * 1e3}]]
foreach group {register logic clock delay_stage hold} {
  if {![dict exists $groups $group]} continue
  set sum 0.0
  foreach name [dict get $groups $group] {
    set sum [expr {$sum + [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]}]
  }
  lappend lines [format "%-14s %10.3f" $group [expr {$sum * 1e3}]]
}

write_file $report "[join $lines \n]\n"
puts [join $lines \n]
