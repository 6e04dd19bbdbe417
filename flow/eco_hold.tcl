# ============================================================================
# eco_hold.tcl
# Hold buffers for the last misses of the routed ECO
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/7_route.odb
set block [ord::get_db_block]

read_repair_corners [list $chan_dir/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/7_route.spef

# ----------------------------------------------------------------------------
# Endpoints short of the margin
# ----------------------------------------------------------------------------

# The rerouted nets move the coupling of their neighbours, so a path that
# release 1.0 met by a fraction of a picosecond can miss. Every flip-flop
# input whose hold slack at FF is under the margin, with setup slack to
# spare, gets one buffer in front of it.
set hold_margin_ps  2.0
set setup_spare_ps  100.0
set hold_buffer     BUFx2_ASAP7_75t_L

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The path objects of one search are gone after the next, so the hold
# endpoints are taken as names and values before any setup search.
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin_ps] {
  lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

set fixes {}
foreach miss [lsort -unique -index 0 $misses] {
  lassign $miss name slack
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    puts [format "Hold %7.3f ps at %s: not a flip-flop input, left as it is" $slack $name]
    continue
  }
  set paths [find_timing_paths -path_delay max -to $pin]
  if {![llength $paths]} {
    puts [format "Hold %7.3f ps at %s: no setup path, left as it is" $slack $name]
    continue
  }
  set setup [get_property [lindex $paths 0] slack]
  if {$setup < $setup_spare_ps} {
    puts [format "Hold %7.3f ps at %s: setup slack %.1f ps, left as it is" $slack $name $setup]
    continue
  }
  lappend fixes [list $name $slack $setup]
}

set new_cells {}
set changed_nets {}
set index 0
foreach fix $fixes {
  lassign $fix name slack setup
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lappend changed_nets [[sta::sta_to_db_net $net] getName]
  set buffer_name eco_hold_$index
  set net_name eco_hold_net_$index
  insert_buffer -buffer_cell $hold_buffer -net $net -load_pins $pin -location [lmap value [pin_location $pin] { ord::dbu_to_microns $value }] \
    -buffer_name $buffer_name -net_name $net_name
  # The names given are taken as prefixes, so the buffer is found as the
  # driver of the endpoint's new net.
  set new_net [[sta::sta_to_db_pin $pin] getNet]
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
    error "no hold buffer drives $name"
  }
  set buffer_name [$buffer getName]
  lappend new_cells $buffer
  lappend changed_nets [$new_net getName]
  puts [format "Hold %7.3f ps at %s (setup %.1f ps): %s" $slack $name $setup $buffer_name]
  incr index
}
puts "[llength $new_cells] hold buffers"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# As for the patch: fill is taken out around each new buffer, and only the
# buffers move into the freed sites.
set locked {}
if {[llength $new_cells]} {
  set window_x [ord::microns_to_dbu 4.0]
  set window_y [ord::microns_to_dbu 1.1]
  set windows [lmap inst $new_cells {
    lassign [$inst getLocation] x y
    list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]
  }]
  set removed_fill 0
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed_fill
        break
      }
    }
  }
  puts "Removed $removed_fill fill cells around the hold buffers"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $new_cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ECO_HOLD_FILL_ [concat $fill_cells [string map {_L _SL} $fill_cells]]
  connect_supplies
  check_placement -verbose
  require_supply_connections
}

# The changed nets lose their wires and guides, and are routed by
# eco_patch_route.tcl.
set lines {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  lappend lines $name
}
write_file $out_dir/hold_nets.txt "[join $lines \n]\n"
write_file $out_dir/hold_cells.txt "[join [lmap inst $new_cells {$inst getName}] \n]\n"
write_db $out_dir/8_hold.odb
