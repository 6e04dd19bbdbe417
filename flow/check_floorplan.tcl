# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set level   $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
set stitched [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)}]

read_db $out_dir/4_place.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-18s %s" $item $detail]
  } else {
    puts [format "FAIL %-18s %s" $item $detail]
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# True when box a overlaps box b grown by margin on every side.
proc overlap {a b margin} {
  expr {[$a xMin] < [$b xMax] + $margin && [$a xMax] > [$b xMin] - $margin &&
        [$a yMin] < [$b yMax] + $margin && [$a yMax] > [$b yMin] - $margin}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Placement comes before the tree, hold repair and routing, which add one to
# three points, so the placed partition must lie a little under 54%.
if {$level eq "chan"} {
  set utilization_range {48.0 54.0}
  set max_routing_layer M6
  set supply_pin_layer  M6
  set macro_halo        1.08
  set pin_sides {
    {sw_*     bottom}
    {scan_*   bottom}
    {tgt_*    top}
    {dr_*     top}
    {core_clk top}
  }
} else {
  set utilization_range {}
  set max_routing_layer M7
  set supply_pin_layer  {}
  set macro_halo        1.08
  set pin_sides {
    {smp_*     left}
    {dec_*     right}
    {s_axi_*   top}
    {irq       top}
    {tb_*      top}
    {*_clk     top}
    {*_rst_n   top}
    {scan_*    bottom}
  }
}
set max_channel 12.0

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set detail [format "%.1f%% of %.0f um2 (cells, taps and macros)" $utilization $core_area]
if {[llength $utilization_range]} {
  lassign $utilization_range low high
  result [expr {$utilization >= $low && $utilization <= $high}] utilization "$detail, allowed $low to $high%"
} else {
  result 1 utilization $detail
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set grid [$tech getManufacturingGrid]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  if {!$inside || !$fixed || !$on_grid} {
    lappend bad "[$inst getName] (inside $inside, fixed $fixed, grid $on_grid)"
  }
}
result [expr {![llength $bad]}] macro-legal "[llength $macros] macros [join $bad {, }]"

set overlaps {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    if {[overlap [$first getBBox] [$second getBBox] 0]} {
      lappend overlaps "[$first getName]/[$second getName]"
    }
  }
}
result [expr {![llength $overlaps]}] macro-overlap [join $overlaps {, }]

# Kit SRAMs have their pins on the west edge, so only N and FN face them to
# the logic channels. Partitions alternate N, FN from west to east.
set bad {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result [expr {![llength $bad]}] macro-orient [join $bad {, }]

set partitions [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "mlse_chan"} continue
  set inst
}]]
if {[llength $partitions]} {
  set order [lmap inst $partitions { list [$inst getName] [$inst getOrient] }]
  set expected {{u_ch0 R0} {u_ch1 MY} {u_ch2 R0} {u_ch3 MY}}
  result [expr {$order eq $expected}] partition-order $order

  set widths {}
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend widths [format %.2f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
  }
  set ok [expr {[tcl::mathfunc::max {*}$widths] <= $max_channel}]
  result $ok channels "widths $widths um, at most $max_channel"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell may sit in the halo of a macro, where the rows are cut for pin
# access and the macro grid.
set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach inst $cells {
    if {![overlap [$inst getBBox] $box $halo]} continue
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] keep-out \
  "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

set misplaced {}
set unplaced {}
set too_high {}
set max_layer [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set side [pin_side $bterm]
  foreach rule $pin_sides {
    lassign $rule pattern wanted
    if {![string match $pattern [regsub {\[.*} $name {}]]} continue
    if {$side ne $wanted} {
      lappend misplaced "$name ($side, wanted $wanted)"
    }
    break
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
      lappend too_high $name
    }
  }
}
result [expr {![llength $unplaced]}] pins-placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
result [expr {![llength $misplaced]}] pin-sides "[llength $misplaced] on the wrong edge [lrange $misplaced 0 4]"
result [expr {![llength $too_high]}] pin-layers "[llength $too_high] above $max_routing_layer [lrange $too_high 0 4]"

# The partition clock enters at the east end of the north edge, the top
# clock in the middle of the north edge.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {$level eq "chan"} {
  result [expr {$clock_x >= $die_width - 5.0}] clock-pin [format "core_clk at x = %.2f of %.2f um" $clock_x $die_width]
} else {
  set offset [expr {abs($clock_x - $die_width / 2)}]
  result [expr {$offset <= 0.05 * $die_width}] clock-pin [format "core_clk %.2f um from the middle" $offset]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set max_level [$block getMaxRoutingLayer]
result [expr {$max_level == $max_layer}] routing-layers \
  "signals up to routing level $max_level, wanted $max_routing_layer"

set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
      lappend high_signal [$net getName]
      break
    }
  }
}
result [expr {![llength $high_signal]}] signal-wires "[llength $high_signal] nets above $max_routing_layer"

if {$supply_pin_layer ne ""} {
  set bad {}
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend bad "$name missing"
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne $supply_pin_layer} {
      lappend bad "$name on [lsort -unique $layers]"
    }
  }
  result [expr {![llength $bad]}] supply-pins "wanted $supply_pin_layer [join $bad {, }]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
result [expr {![llength $plain]}] scan-flops \
  "[llength $scan_flops] scan flip-flops, [llength $plain] plain [lrange $plain 0 4]"

set looped 0
foreach inst $scan_flops {
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in ne "NULL" && $scan_in eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}
set detail "[llength $scan_flops] scan flip-flops, $looped with SI on their own QN"
if {$stitched} {
  set open_ends {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_[io][nu]*} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend open_ends [$bterm getName]
    }
  }
  result [expr {$looped == 0 && ![llength $open_ends]}] chains \
    "$detail, [llength $open_ends] scan ports unconnected [lrange $open_ends 0 4], stitching claimed"
} else {
  puts [format "INFO %-18s %s" chains "not stitched yet ($detail)"]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all items pass"
