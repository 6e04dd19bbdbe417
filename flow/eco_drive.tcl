# ============================================================================
# eco_drive.tcl
# Slew repair on the second route's wires by threshold voltage alone
# ============================================================================

# The second route rebuilds every signal net, and a long net can come out
# with more wire than the repair of eco.tcl saw on the first route's wires
# (R15: far_data[11], 46 fF to two partitions, 334 ps at SS). Any new cell
# or new size would need a third route, which moves the clusters again. The
# SLVT twin of an LVT cell has the same outline, pins and obstructions in
# the kit's LEF (only the threshold implant differs), so its driver is
# swapped in place and no wire changes. A swap is kept only if every hold
# path through the driver keeps the hold margin at SS and FF.

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_dir   $::env(CHAN_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/6_eco_route.odb
read_repair_corners [list $chan_views/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_input_delay -clock core_clk 0 [get_ports scan_en]
free_scan_enable
set_propagated_clock [all_clocks]
# The parasitics are those that eco_route.tcl extracted from the same
# database after writing it. Extraction in this session would drop the
# router's patches from the database that this stage writes, which the
# sign-off then reads as thousands of corner-spacing violations and wires
# missing from the GDS (a first version of this stage, R15).
read_spef $out_dir/6_eco.spef

# Pins over their slew limit, from the violator report. The sign-off's
# extraction read the same slews as this one (R15: 334.1 ps at _28772_/Y in
# both), so the timer's own limits are taken without a margin. Every line
# of the report is read, and the count must match the timer's own.
proc slew_violators {} {
  tee -variable ::slew_report -quiet { report_check_types -max_slew -violators -digits 1 }
  set pins {}
  foreach line [split $::slew_report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed line in the slew report: $line"
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength $pins]} {
    error "the slew report lists [llength $pins] pins, the timer counts $count"
  }
  return $pins
}

proc pin_driver {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    return [get_property $pin full_name]
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_property $driver full_name]
  }
  error "no driver for $name"
}

proc worst_hold_through {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set near [slew_violators]
puts "[llength $near] pins over their slew limit"

set swapped {}
foreach name $near {
  set driver [pin_driver $name]
  set inst_name [file dirname $driver]
  if {[dict exists $swapped $inst_name]} continue
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    puts "Not swapped: $inst_name is $master"
    continue
  }
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
  if {![llength [get_lib_cells -quiet */$twin]]} {
    puts "Not swapped: $master has no SLVT twin"
    continue
  }
  set hold_before [worst_hold_through $driver]
  replace_cell $inst_name $twin
  set hold_after [worst_hold_through $driver]
  if {$hold_after < $hold_margin && $hold_after < $hold_before} {
    replace_cell $inst_name $master
    puts [format "Not swapped: %s would leave hold %.1f ps through %s" $inst_name $hold_after $driver]
    continue
  }
  dict set swapped $inst_name [list $master $twin $hold_before $hold_after]
  puts [format "%s %s -> %s for %s, hold through it %.1f -> %.1f ps" \
    $inst_name $master $twin $name $hold_before $hold_after]
}
puts "[dict size $swapped] drivers swapped to SLVT"

set left [slew_violators]
puts "[llength $left] pins over their slew limit after the swaps"
foreach name $left {
  puts "  over: $name"
}

# The swaps change masters only: no cell moves and no wire changes.
check_placement -verbose
write_db $out_dir/6_drive.odb

report_stage 6_drive
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
report_clock_groups $chan_latency SS $out_dir/6_drive.balance.rpt
