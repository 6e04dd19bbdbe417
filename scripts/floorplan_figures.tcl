# ============================================================================
# floorplan_figures.tcl
# Partition utilization and channel widths of the top
# ============================================================================

proc stop {message} {
  puts "FAIL floorplan_figures: $message"
  exit 1
}

foreach name {CHAN_DB TOP_DB UTILIZATION_PCT CHANNEL_MAX_UM PARTITION_COPIES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    stop "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    stop "cannot read $path: $message"
  }
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    stop "$path holds no block"
  }
  return $block
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

set chan [open_block $::env(CHAN_DB)]
set top  [open_block $::env(TOP_DB)]

# ============================================================================
# Partition utilization
# ============================================================================

# The measure is the one that sizes the core: placed area of cells, taps and
# SRAMs over the core area. Fill and decap (CORE SPACER) are left out.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set unplaced   {}
foreach inst [$chan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set area [expr {[um $chan [$master getWidth]] * [um $chan [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  stop "no placed cells in [$chan getName]"
}
if {[llength $unplaced]} {
  stop "[llength $unplaced] instances of [$chan getName] are not placed, such as [lindex $unplaced 0]"
}

set core [$chan getCoreArea]
set core_area [expr {[um $chan [$core dx]] * [um $chan [$core dy]]}]
set placed_area [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $placed_area / $core_area}]

# The core is sized so that the placed area with a 2.5% allowance for the
# clock tree and hold repair fills the target. The routed figure passes while
# the area added after placement lies between none and twice that allowance,
# which for a 54% target is 52.68% to 55.32%.
set target    $::env(UTILIZATION_PCT)
set allowance 0.025
set low       [expr {$target / (1.0 + $allowance)}]
set high      [expr {$target * (1.0 + 2.0 * $allowance) / (1.0 + $allowance)}]

puts "Partition [$chan getName]"
puts [format "  %-22s %10.1f um2 (%d cells)" "standard cells" $cell_area $cells]
puts [format "  %-22s %10.1f um2" "taps" $tap_area]
puts [format "  %-22s %10.1f um2" "SRAMs" $macro_area]
puts [format "  %-22s %10.1f um2" "core" $core_area]
result [expr {$utilization >= $low && $utilization <= $high}] partition_utilization \
  [format "%.2f%%, target %s%%, band %.2f%% to %.2f%%" $utilization $target $low $high]

# ============================================================================
# Channels between partitions
# ============================================================================

set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$chan getName]} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != $::env(PARTITION_COPIES)} {
  stop "[$top getName] holds [llength $partitions] copies of [$chan getName], not $::env(PARTITION_COPIES)"
}

# Two partitions face each other across a channel when their boxes overlap
# in one axis and no third partition cuts the space between them. The
# channel is returned as {xMin yMin xMax yMax width}.
proc channel_box {first second axis} {
  set a [$first getBBox]
  set b [$second getBBox]
  set x_low  [expr {max([$a xMin], [$b xMin])}]
  set x_high [expr {min([$a xMax], [$b xMax])}]
  set y_low  [expr {max([$a yMin], [$b yMin])}]
  set y_high [expr {min([$a yMax], [$b yMax])}]
  if {$axis eq "x"} {
    if {$y_low >= $y_high || [$a xMax] > [$b xMin]} { return {} }
    return [list [$a xMax] $y_low [$b xMin] $y_high [expr {[$b xMin] - [$a xMax]}]]
  }
  if {$x_low >= $x_high || [$a yMax] > [$b yMin]} { return {} }
  return [list $x_low [$a yMax] $x_high [$b yMin] [expr {[$b yMin] - [$a yMax]}]]
}

proc cuts {inst box} {
  lassign $box x_low y_low x_high y_high
  set other [$inst getBBox]
  expr {[$other xMin] < $x_high && [$other xMax] > $x_low &&
        [$other yMin] < $y_high && [$other yMax] > $y_low}
}

proc overlapping {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set channel_limit $::env(CHANNEL_MAX_UM)
set channels 0
puts "Channels of [$top getName]"
foreach first $partitions {
  foreach second $partitions {
    if {$first eq $second} continue
    if {[overlapping $first $second]} {
      if {[$first getName] < [$second getName]} {
        result 0 channel "[$first getName] and [$second getName] overlap"
      }
      continue
    }
    foreach axis {x y} {
      set box [channel_box $first $second $axis]
      if {![llength $box]} continue
      set blocked 0
      foreach third $partitions {
        if {$third ni [list $first $second] && [cuts $third $box]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      incr channels
      set width [um $top [lindex $box 4]]
      result [expr {$width <= $channel_limit}] channel \
        [format "%s to %s %.3f um (limit %s um)" [$first getName] [$second getName] $width $channel_limit]
    }
  }
}
if {$channels == 0} {
  stop "no channel found between the partitions"
}

if {$failures} {
  exit 1
}
