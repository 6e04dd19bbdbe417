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

# These nets run between repeaters in the channels on either side of a
# partition, with the partition between them, so no repeater can go half
# way (a first version of this stage placed one there, and legalization
# found no site). Each is routed again alone, with every other wire held,
# so that it can take the shortest free path over the partition.
set violators {}
foreach line [split $violators_before "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
    lappend violators $pin
  } elseif {[regexp {VIOLATED} $line]} {
    error "unparsed line in the slew and capacitance report: $line"
  }
}

set changed_nets {}
foreach name [lsort -unique $violators] {
  set net [get_nets -of_objects [get_pins $name]]
  set db_net [sta::sta_to_db_net $net]
  puts "$name: net [$db_net getName] routed again"
  lappend changed_nets [$db_net getName]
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
