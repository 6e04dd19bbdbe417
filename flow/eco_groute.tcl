# ============================================================================
# eco_groute.tcl
# Second global route of the repaired top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/6_eco.odb

# The global router takes the clock nets from the constraints and routes
# them on the clock layers first. Without them it found no clock net and
# routed the clocks as signals on M2 to M7 (R14), as the first route
# (groute_top.tcl, 822 clock nets) did not.
read_repair_corners [list $chan_views/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_propagated_clock [all_clocks]

# The clock nets that eco.tcl left as they were keep the global route that
# the first route followed; eco.tcl cleared it on the others. A new
# global route of the clock nets, as signals, moved the DIST spine from
# 34.6 to 47.5 fF and a south-east arm 12 ps later (R14), so that clusters
# matched on the first route's wires came out of the second route up to
# 25 ps apart.
proc clock_guides {} {
  set guides {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {![llength $boxes]} continue
    dict set guides [$net getName] [list [llength [$net getITerms]] $boxes]
  }
  return $guides
}

proc restore_clock_guides {guides} {
  set block [ord::get_db_block]
  set kept 0
  dict for {name entry} $guides {
    lassign $entry pins boxes
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock net $name is gone after the global route"
    }
    # A net that antenna repair gave a diode keeps its new global route.
    if {[llength [$net getITerms]] != $pins} {
      puts "Clock net $name changed in antenna repair: new global route"
      continue
    }
    incr kept
    $net clearGuides
    foreach box $boxes {
      lassign $box layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  puts "Global route of $kept of [dict size $guides] clock nets kept"
}

set kept_clock_guides [clock_guides]

# As in the first global route (groute_top.tcl)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $out_dir/6_eco_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 20
restore_clock_guides $kept_clock_guides
check_placement -verbose
write_db $out_dir/6_eco_groute.odb
