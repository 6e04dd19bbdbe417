# ============================================================================
# eco_slew.tcl
# Second route of the nets still over the slew limit
# ============================================================================

# A long net that the second route made longer than eco.tcl saw, and that
# an SLVT driver from eco_drive.tcl does not bring under the limit, is
# routed again here (R23: two nets of about 40 fF over the fourth
# partition, 331 and 322 ps at SS). Only these nets are routed, by
# eco_patch_route.tcl with every other wire held, so the clock tree and
# every other wire stay as they are.

source [file join [file dirname [info script]] common.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/6_drive.odb
set block [ord::get_db_block]

read_repair_corners [list $chan_views/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_input_delay -clock core_clk 0 [get_ports scan_en]
free_scan_enable
set_propagated_clock [all_clocks]

# Parasitics of the second route, as in eco_drive.tcl
read_spef $out_dir/6_eco.spef

# ----------------------------------------------------------------------------
# Violators
# ----------------------------------------------------------------------------

tee -variable violators_before -quiet { report_check_types -max_slew -max_capacitance -violators -digits 1 }
puts "Before the repair:\n$violators_before"

# ----------------------------------------------------------------------------
# Nets over the limit
# ----------------------------------------------------------------------------

# These nets run between repeaters in the channels on either side of a
# partition, with the partition between them, so no repeater can go half
# way (a first version of this stage placed one there, and legalization
# found no site). Each is routed again alone, with every other wire held,
# so that it can take the shortest free path over the partition.
set violators {}
foreach line [split $violators_before "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
    lappend violators $pin
  } elseif {[regexp {VIOLATED} $line]} {
    error "unparsed line in the slew and capacitance report: $line"
  }
}

set changed_nets {}
foreach name [lsort -unique $violators] {
  set net [get_nets -of_objects [get_pins $name]]
  set db_net [sta::sta_to_db_net $net]
  puts "$name: net [$db_net getName] routed again"
  lappend changed_nets [$db_net getName]
}

# A clock net whose pins see more than twice the 66 ps to which the tree's
# leaves are held (distribution.tcl) came out of the second route on a
# resistive path, and is routed again alone in the same way. In R23 the net
# into the second partition's branch read 306 ps at SS, against 73 ps at
# the fourth partition's on more wire, and made that partition's clock
# 90 ps late.
set clock_slew_limit 150.0
set slow_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set worst 0.0
  set name [string map [list "\\\[" "\[" "\\\]" "\]"] [$net getName]]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $clock_slew_limit} {
    puts [format "clock net %s: %.1f ps at SS, routed again" [$net getName] $worst]
    lappend changed_nets [$net getName]
    lappend slow_clock_nets $net
  }
}

# A delay cell that drives such a net is too weak for its wire. In R23
# eco.tcl's trim had put an HB1xp67 at the end of the second partition's
# delay stages, with 76 um of wire to the branch buffer, and the branch
# came 54 ps after the fourth partition's, whose last stage is a BUFx4. It
# takes the BUFx4 of the other branches, and moves into free sites beside
# its place.
set stage_cell BUFx4_ASAP7_75t_L
set moving {}
foreach net $slow_clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match HB* $master]} continue
    replace_cell [$inst getName] $stage_cell
    puts "[$inst getName]: $master to $stage_cell"
    lappend moving $inst
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# As for the ECO's hold buffers: fill is taken out around each changed
# cell, and only those cells move into the freed sites.
set locked {}
if {[llength $moving]} {
  set window_x [ord::microns_to_dbu 4.0]
  set window_y [ord::microns_to_dbu 1.1]
  set windows [lmap inst $moving {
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
  puts "Removed $removed_fill fill cells around the changed cells"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $moving {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix ECO_SLEW_FILL_ [concat $fill_cells [string map {_L _SL} $fill_cells]]
  connect_supplies
  check_placement -verbose
  require_supply_connections
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend changed_nets [$net getName]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Each net loses its wire and guides, and is routed by eco_patch_route.tcl.
set lines {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  lappend lines $name
}
puts "[llength $lines] nets to route"
write_file $out_dir/slew_nets.txt "[join $lines \n][expr {[llength $lines] ? "\n" : ""}]"
write_db $out_dir/6_slew_patch.odb
