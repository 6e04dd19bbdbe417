# ============================================================================
# boundary_hold.tcl
# Hold slack at the top's ports and partition pins
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set kind   $::env(KIND)
set table  $::env(TABLE)
set window 150.0
if {$kind ni {flow view flat}} {
  error "KIND must be flow, view or flat, not $kind"
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# flow: the top as its flow stages time it, both corners in one session,
# with the scan enable free. The session writes the netlist and parasitics
# that the other two kinds read, so that all three see the same wires.
# view: one corner and mode, as sign-off reads the top (scripts/routed_level.tcl).
# flat: one corner and mode, with the partitions' netlists, as make check-flat.
switch $kind {
  flow {
    set mode    func
    set corners {SS FF}
    require_file $::env(DB)
    read_db $::env(DB)
    read_repair_corners [list $::env(CHAN_VIEWS)/mlse_chan_SS.lib]
    set ::clock_tree_built 1
    read_constraints $project_dir/constraints/amakihi_top_func.sdc
    set_input_delay -clock core_clk 0 [get_ports scan_en]
    free_scan_enable
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl

    # A database without global routes is estimated from placement.
    if {[catch {estimate_parasitics -global_routing -spef_file $::env(SPEF)} message]} {
      puts "NOTE  no global route in $::env(DB) ($message), parasitics from placement"
      estimate_parasitics -placement -spef_file $::env(SPEF)
    }
    # With two corners the estimate writes a file for each, with the same
    # wires, since both take the layer values of setRC.tcl.
    set per_corner [file rootname $::env(SPEF)]_SS.spef
    if {![file exists $::env(SPEF)] && [file exists $per_corner]} {
      file rename -force $per_corner $::env(SPEF)
    }
    require_file $::env(SPEF)
    write_verilog -remove_cells [list $tap_cell] $::env(NETLIST)
  }
  view {
    set env(LEVEL)  top
    set env(DESIGN) amakihi_top
    source $project_dir/scripts/routed_level.tcl
    set corners [list $corner]
    read_constraints $project_dir/constraints/amakihi_top_$mode.sdc
    set_propagated_clock [all_clocks]
  }
  flat {
    set mode    $::env(MODE)
    set corner  $::env(CORNER)
    set corners [list $corner]
    foreach path [list $::env(CHAN_NETLIST) $::env(CHAN_SPEF) $::env(TOP_NETLIST) $::env(TOP_SPEF)] {
      require_file $path
    }
    suppress_msg 1212
    foreach lib [concat [liberty_files $corner $place_vts] [macro_liberty_files]] {
      read_liberty $lib
    }
    read_verilog $::env(CHAN_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design amakihi_top
    read_spef $::env(TOP_SPEF)
    foreach instance [get_cells -filter "ref_name == mlse_chan" *] {
      read_spef -path [get_full_name $instance] $::env(CHAN_SPEF)
    }

    # As in make check-flat, the gates' test enables are held at 0 in shift
    # so that the gated registers keep their clock.
    if {$mode eq "shift"} {
      suppress_msg 1521
      set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
      set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
      set_false_path -to [get_pins -of_objects $clock_gates -filter "lib_pin_name == ENA"]
    }
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/amakihi_top_$mode.sdc
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------------

# Paths from input ports and out of the partitions, and paths into output
# ports and the partitions. In the flat netlist a path into a partition
# ends on one of its own registers, so that group is left to the view,
# which the Liberty check holds to the flat timing.
set partitions [get_cells -filter "ref_name == mlse_chan" *]
if {[llength $partitions] != 4} {
  error "expected four mlse_chan instances, found [llength $partitions]"
}
set inputs  [all_inputs -no_clocks]
set outward [get_pins -of_objects $partitions -filter "direction == output"]
set groups [list from_port [list -from $inputs] from_partition [list -through $outward] \
                 to_port [list -to [all_outputs]]]
if {$kind ne "flat"} {
  set inward [lmap pin [get_pins -of_objects $partitions -filter "direction == input"] {
    if {[string match */core_clk [get_full_name $pin]]} continue
    set pin
  }]
  lappend groups to_partition [list -to $inward]
}

set rows {}
foreach corner $corners {
  set corner_args [expr {$kind eq "flow" ? [list -scenes $corner] : {}}]
  dict for {group selection} $groups {
    set ends [find_timing_paths -path_delay min {*}$selection {*}$corner_args \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $window]
    foreach end $ends {
      lappend rows [format "%s,%s,%s,%s,%s,%.2f,%s" $kind $mode $corner $group \
        [get_full_name [get_property $end endpoint]] [get_property $end slack] \
        [get_full_name [get_property $end startpoint]]]
    }
    puts [format "%-5s %-5s %-2s %-14s %6d endpoints within %.0f ps" $kind $mode $corner $group [llength $ends] $window]
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# The views time the top as sign-off does, so they also give the clock
# arrival of every register on a core_clk port path against the mean.
proc rising_latency {pin} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    return [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  return ""
}

if {$kind eq "view" && $mode eq "func"} {
  set mean [mean_clock_arrival core_clk]
  set registers {}
  foreach selection [list [list -from $inputs] [list -to [all_outputs]]] {
    foreach end [find_timing_paths -path_delay max {*}$selection -group_path_count 100000 -endpoint_path_count 1] {
      foreach side {startpoint endpoint} {
        set point [get_property $end $side]
        if {[catch {get_property [get_property $end ${side}_clock] name} clock] || $clock ne "core_clk"} continue
        if {[get_ports -quiet [get_full_name $point]] ne ""} continue
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $point] -filter "lib_pin_name == CLK"]
        if {[llength $clock_pin] != 1} continue
        dict set registers [get_full_name $clock_pin] [rising_latency $clock_pin]
      }
    }
  }
  dict for {pin latency} $registers {
    if {$latency eq ""} continue
    lappend rows [format "%s,%s,%s,port_register,%s,%.2f,%.2f" $kind $mode $corner $pin $latency $mean]
  }
  puts [format "port registers of core_clk: %d, mean arrival %.1f ps" [dict size $registers] $mean]
}

write_file $table "kind,mode,corner,group,endpoint,slack_ps,startpoint\n[join $rows \n]\n"
puts "RESULT written [llength $rows] rows to $table"
