# ============================================================================
# routed_level.tcl
# Routed level at one corner, ready for its constraints
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set level  $::env(LEVEL)
set design $::env(DESIGN)
set mode   $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift} || $corner ni {SS TT FF}} {
  error "MODE must be func or shift and CORNER SS, TT or FF"
}

proc require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The level is read as at sign-off, in openroad, with the SRAMs and the
# partition as LEF blocks and Liberty views (the calibrated views of the
# partition). at_mean_arrival leaves block instances out of the mean only
# where it finds the database, so in sta they would count as registers.
if {[info commands ::ord::get_db] eq ""} {
  error "run this in openroad, not sta"
}
switch $level {
  chan {
    set netlist    $::env(CHAN_NETLIST)
    set spef       $::env(CHAN_SPEF)
    set abstracts  {}
    set partitions {}
  }
  top {
    set netlist    $::env(TOP_NETLIST)
    set spef       $::env(TOP_SPEF)
    set abstracts  [list $::env(CHAN_LEF)]
    set partitions [list $::env(CHAN_LIBERTY)]
  }
  default {
    error "LEVEL must be chan or top, not $level"
  }
}
foreach path [concat $netlist $spef $abstracts $partitions] {
  require_file $path
}

read_platform $abstracts
read_timing_views $partitions $corner
read_verilog $netlist
link_design $design

set black_boxes {}
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend black_boxes [get_full_name $instance]
  }
}
if {[llength $black_boxes]} {
  error "[llength $black_boxes] instances have no timing view, first [lrange $black_boxes 0 4]"
}

read_spef $spef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Nets that drive nothing carry no parasitics. Every loaded net must have them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set lines [split [string trim $annotation] "\n"]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated_count]} {
  error "cannot read the parasitic annotation report"
}
set loaded_unannotated {}
foreach name [lrange $lines 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      lappend loaded_unannotated $name
      break
    }
  }
  $edges finish
}
puts "INFO  parasitics: $unannotated_count drivers without parasitics, [llength $loaded_unannotated] of them loaded"
if {[llength $loaded_unannotated]} {
  error "[llength $loaded_unannotated] loaded nets have no parasitics, first [lrange $loaded_unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Clock gates in shift
# ----------------------------------------------------------------------------

# The kit's ICG view passes no clock while SE is held at 1, so in shift the
# registers behind the regional gates would have no clock and drop out of
# the mean arrival. Their SE pins are held at 0 before the constraints are
# read, which keeps the same clock arcs. The warning that this differs from
# scan_en is expected.
if {$mode eq "shift"} {
  set test_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] \
                      -filter "lib_pin_name == SE"]
  if {[llength $test_enables]} {
    suppress_msg 1521
    set_case_analysis 0 $test_enables
  }
  puts "INFO  shift: [llength $test_enables] clock gate test enables held at 0"
}

set ::clock_tree_built 1
