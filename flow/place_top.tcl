# ============================================================================
# place_top.tcl
# Scan flops, placement and repair of the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir scan.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/3_pdn.odb
read_timing_views [list $chan_views/mlse_chan_SS.lib]

# ----------------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------------

replace_scan_flops scan_en
repair_tie_fanout [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

read_constraints $project_dir/constraints/amakihi_top_func.sdc

set_input_delay -clock core_clk 0 [get_ports scan_en]
free_scan_enable

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Port and SRAM read registers
# ----------------------------------------------------------------------------

# The placer pulls a port register towards its fan-out, and the port's
# budget then goes on the wire to it (R09: smp_valid to the ingress valid
# register). Every flop that a port meets directly or through one or two
# gates of its own is moved beside its pin with those gates, and the
# histogram read register beside the banks with the gates in front of it,
# since the read path is short of a full cycle (R12).
# The moved cells stay fixed through global placement, so that the placer
# puts the rest of their logic around them, and are legalized after it.
set held_cells {}

proc move_beside {inst x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::held_cells $inst
}

# The cells from a port to its register, through at most two gates that
# drive nothing else, or nothing when the port meets no register so.
proc port_register_path {port} {
  set net  [$port getNet]
  set path {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      return {}
    }
    set inst   [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return {}
    }
    lappend path $inst
    if {[$master isSequential]} {
      return $path
    }
    if {[$port getIoType] ne "INPUT"} {
      return {}
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[llength $outputs] != 1} {
      return {}
    }
    set net [lindex $outputs 0]
  }
  return {}
}

proc hold_port_registers {} {
  set moved 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match scan_* [$port getName]]} continue
    lassign [pin_center $port] x y
    foreach inst [port_register_path $port] {
      move_beside $inst $x $y
      incr moved
    }
  }
  puts "Moved $moved port register cells beside their pins"
}

proc hold_beside_macros {pattern macro_pattern} {
  set block  [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $macro_pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathfunc::min {*}$xs] - [ord::microns_to_dbu 6.0]}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    foreach cell [concat [list $inst] [private_fanin $inst 3]] {
      move_beside $cell $x $y
      incr moved
    }
  }
  puts "Moved $moved registers and gates beside $macro_pattern"
}

# The gates in front of a cell's inputs that drive nothing else, to the
# given depth. A read register moved alone leaves its own input logic
# behind, and the path then runs out and back.
proc private_fanin {inst depth} {
  set cells {}
  if {$depth == 0} {
    return $cells
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
    set gate [$driver getInst]
    if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} continue
    lappend cells $gate {*}[private_fanin $gate [expr {$depth - 1}]]
  }
  return $cells
}

hold_port_registers
hold_beside_macros {hist_rd_data*_reg} fakeram_256x64

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -density 0.62 -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
require_constrained_endpoints $out_dir/place_unconstrained.rpt
write_db $out_dir/4_place.odb
report_stage 4_place
