# ============================================================================
# eco_patch_route.tcl
# Route of the nets that the functional patch changed
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/7_patch.odb
set block [ord::get_db_block]
set changed [lmap line [split [string trim [read_file $out_dir/eco_nets.txt]] \n] { lindex $line 0 }]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The detailed router reroutes every net that it reads as routed, so each
# routed net that the patch left alone is held for this route: its wire is
# detached from it, and the net becomes special, with the wire's segments,
# vias and patches copied as special boxes that the router must keep clear
# of. Afterwards the boxes go and every held net gets its own wire back.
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
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "Held [llength $held] nets with $boxes special boxes"
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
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

# Signal and clock nets named by the router's violations
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} [read_file $report]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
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

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------

# A held wire that crosses the pins of a new cell can leave the router no
# clean access. Such a neighbour, named by a violation that stays, is
# released and routed again with the changed nets in the next round.
set rerouted $changed
for {set round 1} {$round <= 3} {incr round} {
  set held [hold_wires $rerouted]

  # The router writes its pin access back for every pin, and crashed on
  # the access points stored by the release's route (DRT, setAccessPoint).
  # They are cleared, and the router finds them again.
  clear_access_points
  global_route -congestion_iterations 50 -verbose -congestion_report_file $out_dir/7_route_congestion.rpt
  set report $out_dir/7_route_drc_$round.rpt
  detailed_route -output_drc $report -output_maze $out_dir/7_route_maze.log -droute_end_iter 24 -verbose 1
  release_wires $held

  set violating [violation_nets $report]
  set neighbours [lmap name $violating { expr {[lsearch -exact $rerouted $name] < 0 ? $name : [continue]} }]
  puts "Round $round: [llength $rerouted] nets routed, [llength $violating] in violations, [llength $neighbours] of them held"
  if {![llength $neighbours]} break
  foreach name $neighbours {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    lappend rerouted $name
  }
}
write_file $out_dir/eco_rerouted.txt "[join $rerouted \n]\n"
file copy -force $report $out_dir/7_route_drc.rpt
if {[llength [violation_nets $report]]} {
  error "[llength [violation_nets $report]] nets are still in routing violations after round $round"
}

check_antennas -report_file $out_dir/7_route_antennas.rpt
connect_supplies
check_placement -verbose
require_supply_connections
write_db $out_dir/6_final.odb

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/7_route.spef
read_spef $out_dir/7_route.spef
report_stage 7_route
