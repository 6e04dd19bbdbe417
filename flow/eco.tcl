# ============================================================================
# eco.tcl
# Hold and slew repair on the routed top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock.tcl]

set out_dir  $::env(BUILD_DIR)
set chan_dir $::env(CHAN_DIR)
set_thread_count $::env(THREADS)

read_db $out_dir/5_route.odb
read_repair_corners [list $chan_dir/mlse_chan_SS.lib]
set ::clock_tree_built 1

# As after the tree, the functional constraints with the scan enable free
# time the shift paths too.
read_constraints $project_dir/constraints/amakihi_top_func.sdc
set_input_delay -clock core_clk 0 [get_ports scan_en]
free_scan_enable
set_propagated_clock [all_clocks]

set_dont_use $dont_resize_into
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

# The extracted values reach the timer only through a SPEF, which is read
# for both corners.
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_eco_before.spef
read_spef $out_dir/6_eco_before.spef
report_stage 6_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc netlist_signature {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [$inst getName] [[$inst getMaster] getName]
  }
  return [lsort $cells]
}
set before [netlist_signature]

# Nets that repair changes are estimated from placement, the rest keep
# their extracted values.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
repair_timing -setup -skip_last_gasp -repair_tns 100

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changes
# ----------------------------------------------------------------------------

# The router takes the repaired netlist whole, from new guides, so the
# stage is routed again only when repair changed a cell. Repair and
# legalization leave the old wires of changed and moved nets behind, which
# the router then reads as broken nets (R12), so every signal and clock
# wire is removed first.
if {[netlist_signature] ne $before} {
  puts "Repair changed the netlist, routing again"
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "Removed the wires of $removed nets"
  global_route -congestion_iterations 50
  detailed_route -output_drc $out_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
} else {
  puts "Repair changed nothing, the routing stands"
}
check_antennas -report_file $out_dir/6_eco_antennas.rpt

filler_placement [concat $fill_cells [string map {_L _SL} $fill_cells]]
connect_supplies
check_placement -verbose
require_supply_connections

# A net that shares its name with a cell cannot be written as Verilog that
# reads back (R12: the trunk buffer and its net), so such a net is renamed.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    puts "Net [$net getName] renamed [$net getName]_net"
    $net rename [$net getName]_net
  }
}

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_eco.spef
read_spef $out_dir/6_eco.spef
report_stage 6_eco
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
report_clock_groups $chan_latency SS $out_dir/6_final.balance.rpt
write_db $out_dir/6_final.odb
