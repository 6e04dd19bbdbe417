# ============================================================================
# eco_patch.tcl
# Functional patch of the routed top: cones, flops and placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

set out_dir   $::env(BUILD_DIR)
set start_db  $::env(START_DB)
set chan_dir  $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $start_db
set block [ord::get_db_block]
source $::env(PATCH)

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [cell_state]

set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------

# The D pin of each changed register is cut, and every gate that is then
# left without a load is removed, back to the registers and ports. Gates
# that other logic still reads stay.
proc sweep_dead {nets} {
  set removed {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TIE|fake)} [$master getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend nets {*}$inputs
  }
  return $removed
}

set cut_nets {}
foreach entry $eco_registers {
  lassign $entry name master state d_token output q_token
  if {$state ne "kept"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  set d_pin [$inst findITerm D]
  if {[$d_pin getNet] ne "NULL"} {
    lappend cut_nets [$d_pin getNet]
    $d_pin disconnect
  }
}
set removed_cells [sweep_dead $cut_nets]
puts "Removed [llength $removed_cells] gates of the old cones"
foreach line $removed_cells {
  puts "  removed $line"
}

# ----------------------------------------------------------------------------
# New cones
# ----------------------------------------------------------------------------

proc token_net {token} {
  set block [ord::get_db_block]
  switch [lindex $token 0] {
    new {
      set net [$block findNet [lindex $token 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $token 1]]
      }
      return $net
    }
    pin {
      lassign $token kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "leaf $name is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "leaf $name/$pin has no net"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $token 1]]
      if {$bterm eq "NULL"} {
        error "port [lindex $token 1] is not in the database"
      }
      return [$bterm getNet]
    }
  }
  error "unknown net token $token"
}

proc create_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "$name is already in the database"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

set new_cells {}
foreach entry $eco_gates {
  lassign $entry name master source connections
  set inst [create_cell $name $master]
  dict for {pin token} $connections {
    [$inst findITerm $pin] connect [token_net $token]
  }
  lappend new_cells $inst
}

# New registers are scan flops on the clock leaf and scan enable of the
# register that they join in the chain.
set anchor_name [lindex [lsearch -index 2 -inline $eco_registers kept] 0]
set anchor [$block findInst $anchor_name]
set leaf_clock [[$anchor findITerm CLK] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
if {$leaf_clock eq "NULL" || $scan_enable eq "NULL"} {
  error "$anchor_name has no clock or scan enable net"
}
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master state d_token output q_token
  if {$state eq "kept"} {
    [[$block findInst $name] findITerm D] connect [token_net $d_token]
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> drive vt] || $output ne "QN"} {
    error "no scan twin for $name ($master $output)"
  }
  set flop [create_cell $name SDFHx${drive}_ASAP7_75t_$vt]
  [$flop findITerm D] connect [token_net $d_token]
  [$flop findITerm QN] connect [token_net $q_token]
  [$flop findITerm CLK] connect $leaf_clock
  [$flop findITerm SE] connect $scan_enable
  lappend new_flops $flop
  lappend new_cells $flop
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The new flops follow the anchor register in its chain: the first takes the
# scan input of the anchor's successor, and the successor takes the last.
set sinks [scan_sinks [[$anchor findITerm QN] getNet]]
if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "flop"} {
  error "$anchor_name does not feed exactly one scan flop: [join [lmap sink $sinks {sink_text $sink}] {, }]"
}
set successor [lindex $sinks 0 1]
set successor_input [$successor findITerm SI]
set chain_net [$successor_input getNet]
$successor_input disconnect
foreach flop $new_flops {
  [$flop findITerm SI] connect $chain_net
  set chain_net [[$flop findITerm QN] getNet]
}
$successor_input connect $chain_net
puts "Scan chain: [llength $new_flops] flops between $anchor_name and [$successor getName]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, with
# new neighbours taken at their own current estimate. Fill is taken out
# only around those places, and legalization then moves only the new cells
# into the sites that it freed.
set core [$block getCoreArea]
foreach inst $new_cells {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
set fixed_centres {}
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [lsearch -exact $new_cells $neighbour] >= 0} continue
      lassign [$neighbour getLocation] x y
      lappend points [list $x $y]
    }
  }
  dict set fixed_centres [$inst getName] $points
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points [dict get $fixed_centres [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [lsearch -exact $new_cells $neighbour] >= 0} {
          lappend points [$neighbour getLocation]
        }
      }
    }
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
  }
}

set fill_window_x [ord::microns_to_dbu 4.0]
set fill_window_y [ord::microns_to_dbu 1.1]
set windows [lmap inst $new_cells {
  lassign [$inst getLocation] x y
  list [expr {$x - $fill_window_x}] [expr {$y - $fill_window_y}] [expr {$x + $fill_window_x}] [expr {$y + $fill_window_y}]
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
puts "Removed $removed_fill fill cells around the new cells"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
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
filler_placement -prefix ECO_FILL_ [concat $fill_cells [string map {_L _SL} $fill_cells]]
connect_supplies
check_placement -verbose
require_supply_connections

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set cells_after [cell_state]
set moved {}
dict for {name state} $cells_before {
  if {[dict exists $cells_after $name] && [dict get $cells_after $name] ne $state
      && ![string match FILLER* [lindex $state 0]] && ![string match DECAP* [lindex $state 0]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] start cells moved, such as [lindex $moved 0]"
}

# Nets whose pins changed lose their wires and guides: new nets, and nets
# that gained or lost a pin. The nets of removed gates are gone.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
set lines {}
foreach name $changed_nets {
  set net [$block findNet $name]
  lappend lines "$name [$net getSigType] [llength [$net getITerms]]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
write_file $out_dir/eco_nets.txt "[join $lines \n]\n"
set lines {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend lines [format "%-40s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
write_file $out_dir/eco_cells.txt "[join $lines \n]\n"
puts "[llength $new_cells] cells added, [llength $removed_cells] removed, [llength $changed_nets] nets changed"

# ----------------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------------

set chains [check_scan_chains]
write_scan_report $out_dir/scan_chains.rpt $chains

write_db $out_dir/7_patch.odb
