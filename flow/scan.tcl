# ============================================================================
# scan.tcl
# Scan flops, chain stitching and chain check
# ============================================================================

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of
# the same drive and Vt by hand. Until the chains are stitched, SI is looped
# to the flop's own QN, which leaves no input floating and gives the placer
# about the load that a chain will add.
#
# Synchronizer first stages stay plain flops, so that no chain starts, ends
# or passes through one. On a database that holds scan flops already, those
# stages are turned back into DFFHQN.
proc replace_scan_flops {enable_name {first_stage_pattern *meta*}} {
  set block  [ord::get_db_block]
  set enable [$block findNet $enable_name]
  if {$enable eq "NULL"} {
    error "no net $enable_name for the scan enable"
  }

  set replaced 0
  set kept     0
  foreach inst [$block getInsts] {
    set master      [[$inst getMaster] getName]
    set first_stage [string match $first_stage_pattern [$inst getName]]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      if {$first_stage} {
        incr kept
        continue
      }
      set scan [rebuild_flop $inst SDFHx${drive}_ASAP7_75t_$vt]
      [$scan findITerm SE] connect $enable
      set output [[$scan findITerm QN] getNet]
      if {$output ne "NULL"} {
        [$scan findITerm SI] connect $output
      }
      incr replaced
    } elseif {$first_stage && [regexp {^SDFHx([1-4])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      rebuild_flop $inst DFFHQNx[expr {min($drive, 3)}]_ASAP7_75t_$vt
      incr kept
    }
  }

  puts "Replaced $replaced flip-flops by scan flip-flops"
  puts "Kept $kept synchronizer first stages as plain flip-flops"
  return $replaced
}

# The two masters have different pins, so swapMaster refuses them. Pins that
# both have keep their nets, supplies included, and a placed flop keeps its
# place.
proc rebuild_flop {inst master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    }
  }
  if {$status ni {NONE UNPLACED}} {
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus $status
  }
  return $flop
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc repeater_type {master_name} {
  if {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  if {[regexp {^INV} $master_name]} {
    return inverter
  }
  return ""
}

# What a net reaches through buffers and inverters: scan inputs of scan
# flops, scan output ports and scan pins of hardened blocks. Each entry is
# {kind object inversions}.
proc scan_sinks {net} {
  set sinks {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_* [$bterm getName]]} {
        lappend sinks [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      set type   [repeater_type [$master getName]]
      if {$type ne ""} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inversions + ($type eq "inverter")}]]
        }
      } elseif {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        lappend sinks [list flop $inst $inversions]
      } elseif {[$master isBlock] && [string match scan_* $pin]} {
        lappend sinks [list pin $iterm $inversions]
      }
    }
  }
  return $sinks
}

# The input port behind a net, through buffers, inverters and clock gates,
# or an empty string.
proc net_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[repeater_type $master] ne ""} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc sink_text {sink} {
  lassign $sink kind object
  switch $kind {
    port    { return "port [$object getName]" }
    flop    { return "[$object getName]/SI" }
    default { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
  }
}

proc scan_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[([0-9]+)\]$} [$bterm getName] -> name bit] && $name eq $bus} {
      lappend bits $bit
    }
  }
  return [lsort -integer $bits]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------------

# Follows every chain from its scan_in port in the database itself and stops
# on a branch, a loop, a chain that reaches the wrong port, a chain that
# mixes clock domains, a scan flop off scan_en, or a scan flop that is in no
# chain or in two. Returns one entry a chain, in scan_in order:
#   chain BIT DOMAIN INVERSIONS FLOPS
#   partition BIT INSTANCE PIN_BIT INVERSIONS
proc check_scan_chains {} {
  set block    [ord::get_db_block]
  set problems {}
  set chains   {}
  set owner    {}
  set roots    {}

  foreach bit [scan_bits scan_in] {
    set net   [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set sinks [scan_sinks $net]

    # Partition chain, which the partition's own check covers
    if {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "pin"} {
      set pin  [lindex $sinks 0 1]
      set inst [$pin getInst]
      if {![regexp {^scan_in\[([0-9]+)\]$} [[$pin getMTerm] getName] -> pin_bit]} {
        lappend problems "scan_in\[$bit\] reaches [sink_text [lindex $sinks 0]]"
        continue
      }
      set outputs [scan_sinks [[$inst findITerm "scan_out\[$pin_bit\]"] getNet]]
      if {[llength $outputs] != 1 || [sink_text [lindex $outputs 0]] ne "port scan_out\[$bit\]"} {
        lappend problems "[$inst getName]/scan_out\[$pin_bit\] reaches [join [lmap sink $outputs {sink_text $sink}] {, }] instead of scan_out\[$bit\]"
        continue
      }
      set inversions [expr {[lindex $sinks 0 2] + [lindex $outputs 0 2]}]
      lappend chains [list partition $bit [$inst getName] $pin_bit $inversions]
      continue
    }

    # Own chain
    set flops      {}
    set inversions 0
    set domain     ""
    while 1 {
      if {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "flop"} {
        lassign [lindex $sinks 0] kind inst parity
        set name [$inst getName]
        if {[dict exists $owner $name]} {
          lappend problems "$name appears twice, in the chains of scan_in\[[dict get $owner $name]\] and scan_in\[$bit\]"
          break
        }
        dict set owner $name $bit
        lappend flops $inst
        incr inversions [expr {$parity + 1}]

        foreach pin {CLK SE} {
          set pin_net [[$inst findITerm $pin] getNet]
          set key [expr {$pin_net eq "NULL" ? "" : [$pin_net getName]}]
          if {![dict exists $roots $key]} {
            dict set roots $key [net_root $pin_net]
          }
          set root($pin) [dict get $roots $key]
        }
        if {$root(SE) ne "scan_en"} {
          lappend problems "$name has its scan enable from '$root(SE)', not scan_en"
        }
        if {$domain eq ""} {
          set domain $root(CLK)
        }
        if {$root(CLK) ne $domain} {
          lappend problems "$name is clocked from '$root(CLK)' in a $domain chain (scan_in\[$bit\])"
        }

        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          lappend problems "$name has no net on QN"
          break
        }
        set sinks [scan_sinks $net]
      } elseif {[llength $sinks] == 1 && [sink_text [lindex $sinks 0]] eq "port scan_out\[$bit\]"} {
        incr inversions [lindex $sinks 0 2]
        lappend chains [list chain $bit $domain $inversions $flops]
        break
      } else {
        set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "the port"}]
        set reached [join [lmap sink $sinks {sink_text $sink}] {, }]
        if {$reached eq ""} {
          set reached nothing
        }
        lappend problems "the chain of scan_in\[$bit\] reaches $reached after $after"
        break
      }
    }
  }

  # Every scan flop in exactly one chain
  set left_out {}
  foreach inst [scan_flops] {
    if {![dict exists $owner [$inst getName]]} {
      lappend left_out [$inst getName]
    }
  }
  if {[llength $left_out]} {
    lappend problems "scan flops in no chain: [llength $left_out] ([join [lrange $left_out 0 4] {, }])"
  }

  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "Error: $problem"
    }
    error "the scan chain check failed on the errors above"
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Splits a sorted list into COUNT runs whose lengths differ by one at most.
proc split_even {items count} {
  set runs  {}
  set total [llength $items]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    lappend runs [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

# Serpentine over horizontal bands. A band height of sqrt(3 A / n) balances
# the sweep across each band against the zigzag within it.
proc serpentine {points upward row_height} {
  if {![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $row_height)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, $row_height)}]
  set rows   [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $points]) / $row_height))}]
  set band   [expr {$rows * $row_height}]

  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(([lindex $point 1] - $bottom) / $band)}] $point
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }

  set path {}
  set east 1
  foreach index $order {
    set run [lsort -integer -index 0 [dict get $bands $index]]
    if {!$east} {
      set run [lreverse $run]
    }
    lappend path {*}$run
    set east [expr {!$east}]
  }
  return $path
}

# A chain covers one stripe in a U: away from the port edge through the half
# nearer scan_in, and back through the other half, so both ends of the chain
# lie near its pins.
proc order_scan_stripe {points input output middle_y row_height} {
  lassign [split_even [lsort -integer -index 0 $points] 2] west east
  if {[lindex $input 0] > [lindex $output 0]} {
    lassign [list $east $west] west east
  }
  set upward [expr {[lindex $input 1] < $middle_y}]
  return [concat [serpentine $west $upward $row_height] \
                 [serpentine $east [expr {!$upward}] $row_height]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Moves a scan_out port onto the net that ends its chain. Returns the tie
# port (master/pin) that held the port low in the RTL, if any.
proc connect_scan_output {output net} {
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match TIE* [$master getName]]} {
        return [$master getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return ""
}

proc compare_stripes {rank first second} {
  set first_rank  [expr {[dict exists $rank [lindex $first 1]] ? [dict get $rank [lindex $first 1]] : 9}]
  set second_rank [expr {[dict exists $rank [lindex $second 1]] ? [dict get $rank [lindex $second 1]] : 9}]
  if {$first_rank != $second_rank} {
    return [expr {$first_rank - $second_rank}]
  }
  return [expr {[lindex $first 0] - [lindex $second 0]}]
}

# Stitches the scan flops of the level into chains on its free scan_in and
# scan_out bits, connects the bits that feed a hardened block to the same
# bits of its scan_out, checks the result and writes the chain report.
proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set middle_y   [expr {([$die yMin] + [$die yMax]) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Partition chains
  set own_bits {}
  set ties     {}
  foreach bit [scan_bits scan_in] {
    set sinks [scan_sinks [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    if {![llength $sinks]} {
      lappend own_bits $bit
      continue
    }
    lassign [lindex $sinks 0] kind pin
    if {[llength $sinks] != 1 || $kind ne "pin" \
          || ![regexp {^scan_in\[([0-9]+)\]$} [[$pin getMTerm] getName] -> pin_bit]} {
      error "scan_in\[$bit\] already reaches [join [lmap sink $sinks {sink_text $sink}] {, }]"
    }
    set net [[[$pin getInst] findITerm "scan_out\[$pin_bit\]"] getNet]
    if {$net eq "NULL"} {
      error "[[$pin getInst] getName]/scan_out\[$pin_bit\] has no net"
    }
    lappend ties [connect_scan_output [$block findBTerm "scan_out\[$bit\]"] $net]
  }

  # Scan flops by clock domain
  set domains  {}
  set roots    {}
  set unplaced {}
  foreach inst [scan_flops] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    if {![dict exists $roots [$clock getName]]} {
      dict set roots [$clock getName] [net_root $clock]
    }
    set domain [dict get $roots [$clock getName]]
    if {$domain eq ""} {
      error "the clock of [$inst getName] reaches no clock port"
    }
    set box [$inst getBBox]
    dict lappend domains $domain \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] scan flops are not placed, such as [lindex $unplaced 0]"
  }
  if {[llength $own_bits] < [dict size $domains]} {
    error "[dict size $domains] clock domains need chains, but only [llength $own_bits] scan_in bits are free"
  }

  # Chains per domain, one each and the rest to the longest
  set counts [dict map {domain points} $domains {expr 1}]
  for {set chain [dict size $counts]} {$chain < [llength $own_bits]} {incr chain} {
    set longest ""
    set longest_length 0
    dict for {domain count} $counts {
      set length [expr {double([llength [dict get $domains $domain]]) / $count}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr counts $longest
  }

  # Stripes of equal length, matched to the pins from west to east
  set stripes {}
  dict for {domain count} $counts {
    foreach run [split_even [lsort -integer -index 0 [dict get $domains $domain]] $count] {
      set center [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 0}]] / [llength $run]}]
      lappend stripes [list $center $domain $run]
    }
  }
  set pins [lmap bit $own_bits {
    list [lindex [pin_center [$block findBTerm "scan_in\[$bit\]"]] 0] $bit
  }]
  set pins [lsort -integer -index 0 $pins]
  set stripes [lsort -integer -index 0 $stripes]

  # The core chains take the western pins, then cfg_clk, then tb_clk, so
  # that each scan port keeps one clock that the constraints can name.
  set rank {core_clk 0 cfg_clk 1 tb_clk 2}
  set stripes [lsort -command [list compare_stripes $rank] $stripes]

  # Connection
  set planned {}
  foreach stripe $stripes pin $pins {
    lassign $stripe center domain points
    set bit    [lindex $pin 1]
    set input  [$block findBTerm "scan_in\[$bit\]"]
    set output [$block findBTerm "scan_out\[$bit\]"]
    set order  [order_scan_stripe $points [pin_center $input] [pin_center $output] $middle_y $row_height]

    set net  [$input getNet]
    set last [pin_center $input]
    set wire 0
    foreach point $order {
      set inst [lindex $point 2]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "[$inst getName] has no net on QN"
      }
      incr wire [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      set last $point
    }
    lappend ties [connect_scan_output $output $net]
    set end [pin_center $output]
    incr wire [expr {abs([lindex $end 0] - [lindex $last 0]) + abs([lindex $end 1] - [lindex $last 1])}]

    dict set planned $bit [lmap point $order {[lindex $point 2] getName}]
    puts [format "Chain scan_in\[%d\]  %-9s %5d flops  %8.0f um" $bit $domain [llength $order] \
      [ord::dbu_to_microns $wire]]
  }

  # The tie cells that drove scan_out are left without loads. repair_tie_fanout
  # removes them and keeps the resizer's driver list in step. Destroying them
  # directly leaves a stale driver there, and repair_design then crashes.
  foreach port [lsort -unique [lsearch -all -inline -not $ties ""]] {
    repair_tie_fanout $port
  }

  # Check and report
  set chains [check_scan_chains]
  foreach entry $chains {
    lassign $entry kind bit domain inversions flops
    if {$kind eq "chain" && [lmap inst $flops {$inst getName}] ne [dict get $planned $bit]} {
      error "the chain of scan_in\[$bit\] does not follow the stitched order"
    }
  }
  write_scan_report $report $chains
  return $chains
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# One line a chain, then its flops from scan_in to scan_out. Names are
# written without the database's escapes, as they appear in the netlist.
proc write_scan_report {path chains} {
  set lines {}
  set total 0
  foreach entry $chains {
    if {[lindex $entry 0] eq "partition"} {
      lassign $entry kind bit inst pin_bit inversions
      lappend lines "partition scan_in\[$bit\] scan_out\[$bit\] instance $inst pins scan_in\[$pin_bit\] scan_out\[$pin_bit\] inversions $inversions"
      continue
    }
    lassign $entry kind bit domain inversions flops
    lappend lines "chain scan_in\[$bit\] scan_out\[$bit\] domain $domain length [llength $flops] inversions $inversions"
    foreach inst $flops {
      lappend lines "  [string map {\\ {}} [$inst getName]]"
    }
    incr total [llength $flops]
  }
  write_file $path "[join $lines \n]\n"
  puts "Wrote [llength $chains] chains with $total scan flops to $path"
}
