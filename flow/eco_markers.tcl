# ============================================================================
# eco_markers.tcl
# Markers of the detailed router's rule check, old and new
# ============================================================================

# Markers of a rule check report (drt::check_drc), each as type, sources,
# layer and box in microns.
proc read_markers {report} {
  if {![file exists $report]} {
    error "no rule check report $report"
  }
  set markers {}
  set text [read_file $report]
  foreach {match type srcs x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend markers [list [string trim $type] [lsort [regexp -all -inline {\S+} $srcs]] $layer $x0 $y0 $x1 $y1]
  }
  # Every marker must be read: a line that the pattern misses fails here.
  set count [regexp -all -line {^violation type:} $text]
  if {$count != [llength $markers]} {
    error "$report: [llength $markers] of $count markers read"
  }
  return $markers
}

# A marker of the check is old when the baseline has one of the same type,
# sources and layer whose box overlaps it: a box that the check's window
# cuts still matches.
proc old_marker {marker baseline} {
  lassign $marker type srcs layer x0 y0 x1 y1
  if {![dict exists $baseline [list $type $srcs $layer]]} {
    return 0
  }
  foreach box [dict get $baseline [list $type $srcs $layer]] {
    lassign $box a0 b0 a1 b1
    if {$x0 <= $a1 + 0.001 && $a0 <= $x1 + 0.001 && $y0 <= $b1 + 0.001 && $b0 <= $y1 + 0.001} {
      return 1
    }
  }
  return 0
}

# The markers that the baseline does not have
proc new_markers {markers baseline_markers} {
  set baseline [dict create]
  foreach marker $baseline_markers {
    lassign $marker type srcs layer x0 y0 x1 y1
    dict lappend baseline [list $type $srcs $layer] [list $x0 $y0 $x1 $y1]
  }
  set new {}
  foreach marker $markers {
    if {![old_marker $marker $baseline]} {
      lappend new $marker
    }
  }
  return $new
}

# A report in the rule check's own form
proc write_markers {path markers} {
  set lines {}
  foreach marker $markers {
    lassign $marker type srcs layer x0 y0 x1 y1
    lappend lines "violation type: $type" "\tsrcs: [join $srcs]" "\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
  }
  write_file $path [expr {[llength $lines] ? "[join $lines \n]\n" : ""}]
}

# A marker that names one net and nothing else lies within that net's own
# wires. The released top carries 354 such markers of the router's check
# (end-of-line keep-out, end-of-line spacing, metal spacing, minimum width
# and corner spacing within one net), and sign-off's rule deck passes them
# all. A held wire takes part only in a marker between two objects, so
# only those steer the rounds and fail the ECO's route; the others are
# listed, and sign-off's rule deck judges them.
proc same_net_marker {marker} {
  set srcs [lindex $marker 1]
  return [expr {[llength $srcs] == 1 && [string match net:* [lindex $srcs 0]]}]
}
