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

# A long net is split by a repeater of its driver's master. These nets run
# from repeaters in the channel east of the fourth partition to repeaters
# in the channel west of it. The partition obstructs M1 to M6, and M7 runs
# upright, so they go round it through the band above it: in R23, 200 um
# on M2 and M3 with a 34 fF wire. A first version of this stage put the
# repeater half way between the pins, over the partition, where
# legalization found no site; routed again alone instead, the nets read
# 314 and 300 ps in R23, and 367 and 325 ps in R24's first run, as the
# router's path varied. The repeater now goes half way along the net's
# wire, in the band or a channel, beside any macro there.
proc beside_macros {x y driver_x} {
  set clearance [ord::microns_to_dbu 3.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set x [expr {$driver_x < $x ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
    }
  }
  return [list $x $y]
}

# Length of a routed net's wire from the driver's pin to the load's, and
# the point half way along it. The wire's points form a graph, joined where
# they meet (a via joins two layers at one point); the shortest path runs
# from the point nearest the driver's pin to the point nearest the load's.
proc wire_middle {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no wire"
  }
  set edges [dict create]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set previous 0
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_JUNCTION]} {
      set previous 0
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                          $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      lassign [$decoder getPoint] x y
      if {$previous && ($x != $last_x || $y != $last_y)} {
        set length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        dict lappend edges "$last_x $last_y" [list "$x $y" $length]
        dict lappend edges "$x $y" [list "$last_x $last_y" $length]
      }
      set last_x $x
      set last_y $y
      set previous 1
    }
  }
  if {![dict size $edges]} {
    error "no wire segment found on [$net getName]"
  }
  set ends {}
  foreach pin [list $from $to] {
    lassign $pin px py
    set best {}
    dict for {node -} $edges {
      lassign $node x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $node $distance]
      }
    }
    lappend ends [lindex $best 0]
  }
  lassign $ends start end
  # Shortest paths from the start; the graph has tens of points.
  set distance [dict create $start 0]
  set parent [dict create]
  set open [list $start]
  while {[llength $open]} {
    set node [lindex [lsort -integer -index 1 [lmap n $open { list $n [dict get $distance $n] }]] 0 0]
    set open [lsearch -all -inline -not -exact $open $node]
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $end]} {
    error "the wire of [$net getName] does not join its pins"
  }
  set total [dict get $distance $end]
  set node $end
  while {[dict get $distance $node] > $total / 2} {
    set up [dict get $parent $node]
    if {[dict get $distance $up] <= $total / 2} {
      lassign $up x0 y0
      lassign $node x1 y1
      set part [expr {double($total / 2 - [dict get $distance $up]) / ([dict get $distance $node] - [dict get $distance $up])}]
      return [list $total [expr {round($x0 + $part * ($x1 - $x0))}] [expr {round($y0 + $part * ($y1 - $y0))}]]
    }
    set node $up
  }
  return [list $total {*}$node]
}

set violators {}
foreach line [split $violators_before "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
    lappend violators $pin
  } elseif {[regexp {VIOLATED} $line]} {
    error "unparsed line in the slew and capacitance report: $line"
  }
}

set changed_nets {}
set moving {}
set wire_limit [ord::microns_to_dbu 80.0]
set data_repeats 0
foreach db_net [lsort -unique [lmap name $violators { sta::sta_to_db_net [get_nets -of_objects [get_pins $name]] }]] {
  lappend changed_nets [$db_net getName]
  set output [$db_net getFirstOutput]
  set loads [lmap iterm [$db_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {$output eq "NULL" || [llength $loads] != 1} {
    puts "[$db_net getName]: routed again"
    continue
  }
  lassign [wire_middle $db_net [lrange [$output getAvgXY] 1 2] [lrange [[lindex $loads 0] getAvgXY] 1 2]] length x y
  if {$length < $wire_limit} {
    puts [format "%s: %.1f um of wire, routed again" [$db_net getName] [expr {$length / 1000.0}]]
    continue
  }
  set driver [$output getInst]
  lassign [$output getAvgXY] found driver_x driver_y
  lassign [beside_macros $x $y $driver_x] x y
  set name slew_repeat_$data_repeats
  set repeater [odb::dbInst_create $block [$driver getMaster] $name]
  set repeated [odb::dbNet_create $block ${name}_net]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $repeated
    }
  }
  [$repeater findITerm A] connect $db_net
  [$repeater findITerm Y] connect $repeated
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  puts [format "%s: %.1f um of wire, load moved to %s (%s) half way along it, at %.1f %.1f um" \
    [$db_net getName] [expr {$length / 1000.0}] $name [[$driver getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  lappend moving $repeater
  lappend changed_nets [$repeated getName]
  incr data_repeats
}

# A clock net whose pins see more than twice the 66 ps to which the tree's
# leaves are held (distribution.tcl) came out of the second route on a
# resistive path, and is routed again alone with every other wire held. In
# R23 the net into the second partition's branch read 306 ps at SS,
# against 73 ps at the fourth partition's on more wire, and made that
# partition's clock 90 ps late.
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

# A branch buffer whose net reaches loads far from it is held back by the
# wire, not by its strength: in R23 the net of clkbranch_dist_0_0 ran
# 130 um from the buffer to the clocks of reorder SRAMs 6 and 7, read
# 171 ps at their buffers after it was routed again alone, and made those
# SRAMs the latest sinks of the block at 536.3 ps, 26 ps after the next
# one; a BUFx24 in its place gained 12 ps at SS (timed on R23's routed
# wires). The loads more than 60 um from such a buffer are moved to a
# repeater of the same master, placed half way between the buffer and
# their centre (beside any macro there), so that each half of the wire is
# driven from its own end.
set repeat_distance [ord::microns_to_dbu 60.0]
set repeat_count 0
foreach net $slow_clock_nets {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$output getAvgXY] found driver_x driver_y
  if {!$found} {
    error "no position for the driver pin of [$net getName]"
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "no position for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {abs($x - $driver_x) + abs($y - $driver_y) > $repeat_distance} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} continue
  set name clkrepeat_[regsub {^clk[a-z]*_} [$driver getName] {}]
  set repeater [odb::dbInst_create $block [$driver getMaster] $name]
  set repeated [odb::dbNet_create $block ${name}_net]
  $repeated setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $repeated
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  lassign [beside_macros $x $y $driver_x] x y
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  puts [format "%s: %d of its loads more than 60 um away moved to %s (%s) at %.1f %.1f um" \
    [$net getName] [llength $far] $name [[$driver getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  lappend moving $repeater
  incr repeat_count
}

# A delay cell that drives such a net is too weak for its wire. In R23
# eco.tcl's trim had put an HB1xp67 at the end of the second partition's
# delay stages, with 76 um of wire to the branch buffer, and the branch
# came 54 ps after the fourth partition's, whose last stage is a BUFx4.
# The stage takes a buffer, and the branch buffer that it drives its RVT
# twin (same footprint), chosen by the partition's clock pin on R23's
# routed wires against eco.tcl's partition target of 185.1 ps at SS:
#
#   stage, branch buffer     pin at SS   pin at FF   flat hold at FF
#   BUFx4 L, BUFx12 L          144.8        85.2         -5.9 ps
#   BUFx4 R, BUFx12 R          170.0        93.7         +1.7 ps
#   BUFx2 L, BUFx12 R          170.0        92.3         +0.6 ps
#   BUFx2 R, BUFx12 L          170.3        91.1         -0.7 ps
#   BUFx2 R, BUFx12 R          186.3        96.6         +4.3 ps
#   HB1xp67 L, BUFx12 L        226.3       117.3        +22.6 ps
#
# (the other partitions' pins were 156.7, 181.6 and 170.8 ps at SS). The
# HB1xp67, the fastest delay cell, lands 41 ps past the target at SS and
# puts the partition's latest sinks about 35 ps after every other sink.
# The first BUFx4 of this stage gave the partition its earliest sinks at
# 421.0 ps and left flat hold at FF 5.9 ps short on its return paths (make
# check-flat on R23). The stage moves into free sites beside its place;
# the branch buffer stays.
set stage_cell  BUFx2_ASAP7_75t_R
set branch_vt   {_L _R}
foreach net $slow_clock_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match HB* $master]} continue
    replace_cell [$inst getName] $stage_cell
    puts "[$inst getName]: $master to $stage_cell"
    lappend moving $inst
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set branch [$load getInst]
      set branch_master [[$branch getMaster] getName]
      if {![string match clk_branch_* [$branch getName]] || ![string match BUF*_L $branch_master]} continue
      set twin [string map $branch_vt $branch_master]
      replace_cell [$branch getName] $twin
      puts "[$branch getName]: $branch_master to $twin"
    }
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
