# ============================================================================
# scan_order.tcl
# Scan stripes ordered by clock tree leaf
# ============================================================================

# Stitched after the clock tree, a stripe visits its leaves in the U that
# scan.tcl gives for single flops, and the flops of one leaf follow each
# other. Most shift paths then launch and capture on one leaf buffer, which
# keeps their hold repair small.
rename order_scan_stripe order_scan_stripe_by_place

proc order_scan_stripe {points input output middle_y row_height} {
  set leaves {}
  foreach point $points {
    set net [[[lindex $point 2] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $point
  }

  set centres {}
  dict for {name members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $name]
  }

  set path {}
  foreach centre [order_scan_stripe_by_place $centres $input $output $middle_y $row_height] {
    lappend path {*}[serpentine [dict get $leaves [lindex $centre 2]] 1 $row_height]
  }
  return $path
}
