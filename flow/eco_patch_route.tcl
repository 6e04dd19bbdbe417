# ============================================================================
# eco_patch_route.tcl
# Route of the nets that the functional patch changed
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_markers.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

# The patch and the hold repair after it are routed alike: the database in,
# the list of changed nets, the database out and the name of the reports.
set route_in   $out_dir/$::env(ROUTE_IN).odb
set route_nets $out_dir/$::env(ROUTE_NETS)
set route_out  $out_dir/$::env(ROUTE_OUT).odb
set route_name $::env(ROUTE_NAME)

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The detailed router reroutes every net that it reads as routed, so each
# routed net that the patch left alone is held for this route: its wire is
# detached from it, and the net becomes special, with the wire's segments,
# vias and patches copied as special boxes that the router must keep clear
# of. Afterwards the boxes go and every held net gets its own wire and
# global route back, which the last detailed route needs to repair it.
proc hold_wires {changed} {
  set block [ord::get_db_block]
  set skip [dict create]
  foreach name $changed {
    dict set skip $name 1
  }
  set decoder [odb::new_dbWireDecoder]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $decoder begin $wire
    set previous 0
    set layer NULL
    set x 0
    set y 0
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous 0
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        set previous 1
        set layer [$decoder getLayer]
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        if {$previous} {
          set shape [$wire getShape [$decoder getJunctionId]]
          if {[$shape getDX] > 0 && [$shape getDY] > 0} {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            incr boxes
          }
        }
        lassign [$decoder getPoint] x y
        set previous 1
      } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        lassign [$decoder getPoint] x y
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        incr boxes
        set previous 1
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        # A patch is stored as four offsets from the last point, from its
        # opcode on, which the decoder gives only by reference.
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }] dx1 dy1 dx2 dy2
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        incr boxes
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $guides]
  }
  puts "Held [llength $held] nets with $boxes special boxes"
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
    foreach box $guides {
      lassign $box layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  puts "Released [llength $held] nets"
}

proc clear_access_points {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
}

# Box in database units around the wires of the named nets
proc wires_box {names margin} {
  set block [ord::get_db_block]
  set decoder [odb::new_dbWireDecoder]
  set box {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                  $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        lassign [$decoder getPoint] x y
        if {![llength $box]} {
          set box [list $x $y $x $y]
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
      }
    }
  }
  if {![llength $box]} {
    error "none of the [llength $names] routed nets has a wire"
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# A held wire that crosses the pins of a new cell can leave the router no
# clean access, and the router checks no corner spacing against held wires.
# So after each round a session of its own runs the router's rule check
# with every wire in place, and the held nets that its new markers name are
# routed again in the next round with the changed nets, until no new marker
# is left. Each round is a session of its own, since a second global route
# in one session left the released nets' pins outside their guides
# (DRT-0218). No other wire of the top is routed again.
set max_rounds 6
if {![info exists ::env(ROUTE_ROUND)] && ![info exists ::env(ROUTE_CHECK)] && [string trim [read_file $route_nets]] eq ""} {
  puts "No changed nets: $route_in is written as it is"
  file copy -force $route_in $route_out
  exit
}
if {![info exists ::env(ROUTE_ROUND)] && ![info exists ::env(ROUTE_CHECK)]} {
  set database $route_in
  foreach file [glob -nocomplain $out_dir/${route_name}_*] {
    file delete $file
  }
  file copy -force $route_nets $out_dir/${route_name}_nets_1.txt
  for {set round 1} {$round <= $max_rounds} {incr round} {
    puts "Round $round"
    exec env ROUTE_ROUND=$round ROUTE_DB=$database openroad -no_init -threads $::env(THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
    set database $out_dir/${route_name}_$round.odb
    puts "Check $round"
    exec env ROUTE_CHECK=$round ROUTE_DB=$database openroad -no_init -threads $::env(THREADS) -exit [info script] \
      >@ stdout 2>@ stderr
    if {[file exists $out_dir/${route_name}_clean_$round]} break
  }
  if {![file exists $out_dir/${route_name}_clean_$round]} {
    error "new rule check markers remain after round $max_rounds, see $out_dir/${route_name}_drc_$max_rounds.rpt"
  }
  file copy -force $out_dir/${route_name}_nets_$round.txt $out_dir/${route_name}_rerouted.txt
  file copy -force $out_dir/${route_name}_drc_$round.rpt $out_dir/${route_name}_drc.rpt
  file copy -force $out_dir/${route_name}_same_net_$round.rpt $out_dir/${route_name}_same_net.rpt

  read_db $database
  check_antennas -report_file $out_dir/${route_name}_antennas.rpt
  connect_supplies
  check_placement -verbose
  require_supply_connections
  write_db $route_out

  # Timing on the routed wires
  read_repair_corners [list $chan_dir/mlse_chan_SS.lib]
  set ::clock_tree_built 1
  read_constraints $project_dir/constraints/amakihi_top_func.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $rc_rules
  write_spef $out_dir/$route_name.spef
  read_spef $out_dir/$route_name.spef
  report_stage $route_name
  exit
}

# ----------------------------------------------------------------------------
# One round, or the rule check after it
# ----------------------------------------------------------------------------

set round [expr {[info exists ::env(ROUTE_CHECK)] ? $::env(ROUTE_CHECK) : $::env(ROUTE_ROUND)}]
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
# Names are the first word of each line, read as text, since instance names
# hold backslashes.
proc first_words {path} {
  return [lmap line [split [string trim [read_file $path]] \n] { lindex [regexp -inline {^\S+} $line] 0 }]
}

set rerouted [first_words $out_dir/${route_name}_nets_$round.txt]

# ----------------------------------------------------------------------------
# Rule check of a round
# ----------------------------------------------------------------------------

# The router checks no rule between held wires and the new cells' pin
# access, and no corner spacing against held wires. With every wire back in
# place, the router's rule check runs over the routed nets' window, and each
# marker that the released top does not have (START_DRC, eco_drc.tcl) is
# new. A held net named by a new marker is routed again in the next round
# with the others.
if {[info exists ::env(ROUTE_CHECK)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set check_report $out_dir/${route_name}_check_$round.rpt
  file delete -force $check_report
  set box [wires_box $rerouted [ord::microns_to_dbu 5.0]]
  puts "Rule check of [llength $rerouted] routed nets in the window $box"
  drt::check_drc -box $box -output_file $check_report

  set markers [read_markers $check_report]
  set new {}
  set same_net {}
  foreach marker [new_markers $markers [read_markers $::env(START_DRC)]] {
    if {[same_net_marker $marker]} {
      lappend same_net $marker
    } else {
      lappend new $marker
    }
  }
  write_markers $out_dir/${route_name}_same_net_$round.rpt $same_net
  set named {}
  foreach marker $new {
    foreach src [lindex $marker 1] {
      if {[regexp {^net:(\S+)$} $src match name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend named $name
        }
      }
    }
  }
  write_markers $out_dir/${route_name}_drc_$round.rpt $new
  set named [lsort -unique $named]
  set neighbours [lmap name $named { expr {[lsearch -exact $rerouted $name] < 0 ? $name : [continue]} }]
  puts "Check $round: [llength $markers] markers in the window, [llength $new] new between two objects, naming\
        [llength $named] nets, [llength $neighbours] of them held; [llength $same_net] new within one net"
  if {![llength $new]} {
    write_file $out_dir/${route_name}_clean_$round ""
  } elseif {[llength $neighbours]} {
    write_file $out_dir/${route_name}_nets_[expr {$round + 1}].txt "[join [concat $rerouted $neighbours] \n]\n"
  } else {
    error "[llength $new] new markers name only nets that this round routed, see $out_dir/${route_name}_drc_$round.rpt"
  }
  exit
}

# ----------------------------------------------------------------------------
# Route of a round
# ----------------------------------------------------------------------------

# A neighbour that the last check named loses its wire and global route,
# and is routed from its pins.
if {$round > 1} {
  set previous [first_words $out_dir/${route_name}_nets_[expr {$round - 1}].txt]
  foreach name $rerouted {
    if {[lsearch -exact $previous $name] >= 0} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
}

# The clock nets come from the constraints, so that a changed clock leaf
# takes the clock layers, as in the release's routes.
read_repair_corners [list $chan_dir/mlse_chan_SS.lib]
set ::clock_tree_built 1
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

set held [hold_wires $rerouted]

# The router writes its pin access back for every pin, and crashed on the
# access points stored by the release's route (DRT, setAccessPoint). They
# are cleared, and the router finds them again.
clear_access_points
global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/${route_name}_congestion_$round.rpt
detailed_route -output_drc $out_dir/${route_name}_route_drc_$round.rpt -output_maze $out_dir/${route_name}_maze_$round.log \
  -droute_end_iter 24 -verbose 1
release_wires $held
puts "Round $round: [llength $rerouted] nets routed"
write_db $out_dir/${route_name}_$round.odb
