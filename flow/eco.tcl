# ============================================================================
# eco.tcl
# Clock trim, slew, hold and setup repair on the routed top
# ============================================================================

# The extracted parasitics stand for every net that repair leaves alone,
# and only changed cells move. The router cannot take a routed top
# incrementally here: with the old wires kept, the first pass of the
# detailed route of the changes reached 380,000 violations at 30% (R13
# trial on the database of R12). A second route in this session, from a
# new global route, passed the router's own check but failed the sign-off's
# corner spacing, minimum area and V1 enclosure rules by thousands (R12,
# R13). So this stage only repairs and removes every wire, and the top is
# routed again by eco_groute.tcl and eco_route.tcl, each a session of its
# own as in the first route.

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock.tcl]
source [file join $flow_dir distribution.tcl]

set out_dir    $::env(BUILD_DIR)
set chan_dir   $::env(CHAN_DIR)
set chan_views $::env(CHAN_VIEWS)
set_thread_count $::env(THREADS)

read_db $out_dir/5_route.odb
read_repair_corners [list $chan_views/mlse_chan_SS.lib]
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

extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/6_eco_before.spef
read_spef $out_dir/6_eco_before.spef
set ::routed_parasitics 1
report_stage 6_eco_before
set chan_latency [string trim [read_file $chan_dir/mlse_chan_latency_SS.txt]]
lassign [read_file $chan_dir/mlse_chan_latency_range_SS.txt] chan_min chan_max
report_clock_groups $chan_latency SS $out_dir/6_eco_before.balance.rpt

# ----------------------------------------------------------------------------
# State before the changes
# ----------------------------------------------------------------------------

# The clock nets as they are: the second global route keeps the first
# route's global route of every clock net that this stage leaves as it is
# (eco_groute.tcl).
proc clock_net_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set clock_nets_before [clock_net_state]

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

set cells_before [cell_state]

# ----------------------------------------------------------------------------
# Clock trim on the routed wires
# ----------------------------------------------------------------------------

# Routing moves the clusters and partition branches apart by up to 40 ps
# from their estimates (R12), so the clusters are matched again in whole
# delay stages and trimmed, and the partitions' ranges of clock pins are
# centred again on the clusters' range by the master of their last stage.
# A cluster net is the last net of a branch (distribution.tcl): named
# clkbranch_*, with no further branch buffer or delay stage among its loads.
set clusters {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^clkbranch_(dist|stat)_[0-9]+_[0-9]+_net$} [$net getName]]} continue
  set last 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^clk(branch|pad)_} [[$iterm getInst] getName]]} {
      set last 0
    }
  }
  if {$last} {
    lappend clusters [$net getName]
  }
}
puts "[llength $clusters] cluster nets"
if {![llength $clusters]} {
  error "no cluster nets found"
}
strengthen_clock_leaves
# A delay stage can be trimmed about 8 ps faster at most (BUFx6f for
# BUFx4), so the clusters' target is raised to what the latest partition
# can reach, and no partition is asked to be faster than that.
set means [cluster_means $clusters SS]
set partition_pins [lmap index {0 1 2 3} { pin_latency_named u_ch$index/core_clk SS }]
set earliest_reach [expr {[tcl::mathfunc::max {*}$partition_pins] - 8.0}]
set cluster_target [tcl::mathfunc::max [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}] \
  [expr {$earliest_reach + $chan_latency}]]
lassign [match_clusters $clusters $cluster_target SS clkpad_eco] pads cluster_target
trim_cluster_pads $clusters $cluster_target SS
set groups [clock_group_latencies SS]
set cluster_pins [concat [dict values [dict get $groups u_gate_dist.u_icg]] \
                         [dict values [dict get $groups u_gate_stat.u_icg]]]
set cluster_mid [expr {([tcl::mathfunc::min {*}$cluster_pins] + [tcl::mathfunc::max {*}$cluster_pins]) / 2.0}]
set partition_target [tcl::mathfunc::max [expr {$cluster_mid - ($chan_min + $chan_max) / 2.0}] $earliest_reach]
puts [format "Cluster clock pins %.1f to %.1f ps, partition pin target %.1f ps" \
  [tcl::mathfunc::min {*}$cluster_pins] [tcl::mathfunc::max {*}$cluster_pins] $partition_target]
trim_partition_stages $partition_target SS

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every net first gets a placement estimate, and the extracted values then
# stand again for every net that exists, so that a net that repair makes or
# changes is estimated from placement. Without that estimate such a net
# took the wire load model, which has no wire (EST-0027), and repeaters on
# long nets came out of the second route up to 15% over the slew limit
# (R14). The estimate comes after the clock trim, whose edits the estimator
# cannot follow (EST-0104); the new delay stages' nets, about 1.5 um long,
# are timed there without wire.
estimate_parasitics -placement
read_spef $out_dir/6_eco_before.spef
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
repair_timing -setup -skip_last_gasp -repair_tns 100

# Paths from input ports and partition pins read less hold slack at
# sign-off than here: the port budgets count from another register, and the
# flat timing also counts the partitions' flip-flops in the mean arrival.
# They are repaired once more on their own, behind an exception that is
# lifted again, with the margin derived in the specification, section 9.6
# (make top-boundary-hold).
set boundary_hold_margin 23
set top_registers {}
foreach cell [all_registers] {
  if {[get_property $cell ref_name] ne "mlse_chan"} {
    lappend top_registers $cell
  }
}
set_false_path -hold -from $top_registers
repair_hold -hold_margin $boundary_hold_margin -setup_margin 0
unset_path_exceptions -hold -from $top_registers

# Hold buffers on long nets broke the slew limit after R13's repair
# (u_reorder write data, 457 ps at SS), so slew is repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Only new and resized cells move in legalization: every cell that is as it
# was is locked around it.
set cells_after [cell_state]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires removed for the second route
# ----------------------------------------------------------------------------

set cells_after [cell_state]
set changed_cells 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed_cells
  }
}
puts "$changed_cells cells new, changed or moved"

# A clock net that this stage made or changed loses the first route's
# global route, and gets a new one in eco_groute.tcl.
set changed_clock_nets 0
dict for {name pins} [clock_net_state] {
  if {![dict exists $clock_nets_before $name] || [dict get $clock_nets_before $name] ne $pins} {
    [[ord::get_db_block] findNet $name] clearGuides
    incr changed_clock_nets
  }
}
puts "$changed_clock_nets clock nets new or changed"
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
write_db $out_dir/6_eco.odb
