# ============================================================================
# recover.tcl
# Threshold-voltage recovery on a routed level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set out_dir $::env(BUILD_DIR)
set design  $::env(DESIGN)
set threads $::env(THREADS)
set_thread_count $threads

# The partitions are timed by their calibrated views (CHAN_VIEWS), as at
# sign-off. On the models as written the stage read +10.1 ps of setup at
# SS where the sign-off read -152.9 ps, at a partition pin with a slow
# input transition (R23).
set abstracts {}
if {[info exists ::env(CHAN_VIEWS)]} {
  set abstracts [list $::env(CHAN_VIEWS)/mlse_chan.lef]
}
set in_db  $out_dir/$::env(RECOVER_IN).odb
set out_db $out_dir/$::env(RECOVER_OUT).odb

# Setup that recovery may spend stops at this slack at SS, and hold below
# the hold margin may not get thinner at any corner (specification 9.7).
set setup_margin 10.0
set corners      {SS TT FF}

# Clock-pin loads and input capacitances move endpoints that no swap lies
# on by fractions of a picosecond. Such an endpoint under a limit may lose
# up to the tolerance, but never more, and never fall under the worst slack
# that the level had before.
set tolerance 0.2

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# The lines that load a routed level at every corner in one mode, for this
# session and for the shift checks in sessions of their own. The ICG SE pins
# are held at 0 in shift, as in final.tcl, so that the gated registers stay
# timed.
proc timing_setup {db spef mode} {
  global flow_dir project_dir design abstracts corners
  set lines [list "source $flow_dir/common.tcl" "read_db $db" \
    "source \$platform_dir/liberty_suppressions.tcl" "define_corners $corners"]
  # A database begun before the flow read RVT lacks its masters.
  lappend lines "if {\[\[ord::get_db\] findMaster INVx1_ASAP7_75t_R\] eq \"NULL\"} { read_lef \[cell_lef_files R\] }"
  foreach corner $corners {
    set views [lmap lef $abstracts { string map [list .lef _$corner.lib] $lef }]
    lappend lines "foreach lib \[concat \[liberty_files $corner \$place_vts\] \[macro_liberty_files\] [list $views]\] { read_liberty -corner $corner \$lib }"
  }
  lappend lines "set ::clock_tree_built 1"
  foreach corner $corners {
    lappend lines "read_spef -corner $corner $spef"
  }
  if {$mode eq "shift"} {
    lappend lines \
      "set test_enables \[get_pins -quiet -of_objects \[get_cells -quiet -filter {ref_name =~ ICG*} *\] -filter {lib_pin_name == SE}\]" \
      "if {\[llength \$test_enables\]} { suppress_msg 1521; set_case_analysis 0 \$test_enables }"
  }
  lappend lines "read_constraints $project_dir/constraints/${design}_$mode.sdc" \
    "set_propagated_clock \[all_clocks\]"
  return $lines
}

proc run_session {name lines} {
  global out_dir threads
  write_file $out_dir/$name.tcl "[join $lines \n]\n"
  exec openroad -no_init -threads $threads -exit $out_dir/$name.tcl > $out_dir/$name.log 2>@1
}

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# Endpoints under a slack, worst path each, as {endpoint slack instances}.
# Only endpoints that are new under the slack, thinner than in the table
# "before" by more than the tolerance, or under the worst slack of that
# table get their instances: those of the path's pins and of the other
# pins on the path's nets up to a fanout of 16, since a swap also changes
# the load and slew that a path sees.
proc thin_paths {delay limit {before {}}} {
  set result {}
  set paths [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set floor $limit
  if {$before ne "all"} {
    foreach slack [dict values $before] {
      set floor [expr {min($floor, $slack)}]
    }
  }
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$before eq "all" || ([dict exists $before $endpoint] && $slack >= $floor
                             && $slack >= [dict get $before $endpoint] - $::tolerance)} {
      lappend result [list $endpoint $slack {}]
      continue
    }
    set instances {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin is_port]} {
        set previous $arrival
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      set step [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      if {![dict exists $instances $inst] || [dict get $instances $inst] < $step} {
        dict set instances $inst $step
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        set others [get_pins -quiet -of_objects $net]
        if {[llength $others] > 17} continue
        foreach other [get_cells -quiet -of_objects $others] {
          set name [get_full_name $other]
          if {![dict exists $instances $name]} {
            dict set instances $name 0.0
          }
        }
      }
      set previous $arrival
    }
    lappend result [list $endpoint $slack $instances]
  }
  return $result
}

# Slew and capacitance violators at any corner, as a pin list, with the
# cells on each violator's net.
proc electrical_violators {} {
  tee -variable ::check_report -quiet { report_check_types -max_slew -max_capacitance -violators -digits 2 }
  set result {}
  foreach line [split $::check_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      set instances {}
      foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
        set others [get_pins -quiet -of_objects $net]
        if {[llength $others] > 17} {
          set others [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        foreach other [get_cells -quiet -of_objects $others] {
          lappend instances [get_full_name $other]
        }
      }
      dict set result $pin [lsort -unique $instances]
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed line in the slew and capacitance report: $line"
    }
  }
  return $result
}

proc worst_slack {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc regressions {paths} {
  return [lmap path $paths { if {![dict size [lindex $path 2]]} continue; set path }]
}

proc slack_table {paths} {
  set table {}
  foreach path $paths {
    dict set table [lindex $path 0] [lindex $path 1]
  }
  return $table
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Undoes swaps of this pass that lie on the given paths. With "worst" only
# the swapped cell with the longest step on each path goes back, so that a
# path over its limit keeps as many swaps as it can.
proc undo_on_paths {paths how} {
  global pass_swaps rejected
  set undone 0
  foreach path $paths {
    set instances [lindex $path 2]
    set chosen {}
    set longest -1e30
    foreach inst [lsort [dict keys $instances]] {
      if {![dict exists $pass_swaps $inst]} continue
      if {$how eq "all"} {
        lappend chosen $inst
      } elseif {[dict get $instances $inst] > $longest} {
        set longest [dict get $instances $inst]
        set chosen [list $inst]
      }
    }
    # With no swap on or beside the path, every swap in the endpoint's
    # fan-in goes back.
    if {![llength $chosen]} {
      set endpoint [lindex $path 0]
      set pins [get_pins -quiet $endpoint]
      if {![llength $pins]} {
        set pins [get_ports -quiet $endpoint]
      }
      foreach cell [get_fanin -to $pins -flat -only_cells] {
        set inst [get_full_name $cell]
        if {[dict exists $pass_swaps $inst]} {
          lappend chosen $inst
        }
      }
      set chosen [lsort -unique $chosen]
    }
    # A swapped flip-flop loads its clock net less and moves the arrival of
    # every register on that net, so with still no swap found, the swapped
    # flip-flops on the clock nets of the path's registers go back.
    if {![llength $chosen]} {
      set registers [dict keys $instances]
      foreach pin [get_pins -quiet [lindex $path 0]] {
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
      foreach inst [lsort -unique $registers] {
        foreach net [get_nets -quiet -of_objects [get_pins -quiet $inst/CLK]] {
          foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]] {
            set other [get_full_name $cell]
            if {[dict exists $pass_swaps $other]} {
              lappend chosen $other
            }
          }
        }
      }
      set chosen [lsort -unique $chosen]
    }
    foreach inst $chosen {
      replace_cell $inst [dict get $pass_swaps $inst]
      dict unset pass_swaps $inst
      dict set rejected $inst 1
      incr undone
    }
  }
  return $undone
}

# Shift sessions: the endpoints under a limit and the slew and capacitance
# violators of the database named by RECOVER_CHECK, one line each.
if {[info exists ::env(RECOVER_CHECK)]} {
  foreach line [timing_setup $::env(RECOVER_CHECK) $::env(RECOVER_CHECK_SPEF) shift] {
    eval $line
  }
  set before [read_file $::env(RECOVER_CHECK_BEFORE)]
  set channel [open $::env(RECOVER_CHECK_OUT) w]
  foreach path [thin_paths max $setup_margin [expr {[dict exists $before setup] ? [dict get $before setup] : "all"}]] {
    puts $channel [concat setup $path]
  }
  foreach path [thin_paths min $hold_margin [expr {[dict exists $before hold] ? [dict get $before hold] : "all"}]] {
    puts $channel [concat hold $path]
  }
  dict for {pin instances} [electrical_violators] {
    puts $channel [list electrical $pin 0 [dict create {*}[concat {*}[lmap inst $instances { list $inst 0.0 }]]]]
  }
  close $channel
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction in the session that writes the database would drop the
# router's patches from it (eco_drive.tcl), so a level that comes without
# parasitics is extracted in a session apart.
if {[info exists ::env(RECOVER_SPEF)]} {
  set spef $::env(RECOVER_SPEF)
} else {
  set spef $out_dir/recover_in.spef
  run_session recover_extract [list "source $flow_dir/common.tcl" "read_db $in_db" \
    "extract_parasitics -ext_model_file $rc_rules" "write_spef $spef"]
}

# The tables of the shift check before the swaps go to the later checks, so
# that those list instances only for the endpoints that got worse.
proc shift_check {db name before} {
  global spef out_dir threads flow_dir
  write_file $out_dir/$name.before $before
  exec env RECOVER_CHECK=$db RECOVER_CHECK_SPEF=$spef RECOVER_CHECK_OUT=$out_dir/$name.txt \
    RECOVER_CHECK_BEFORE=$out_dir/$name.before openroad -no_init -threads $threads -exit $flow_dir/recover.tcl > $out_dir/$name.log 2>@1
  set result {setup {} hold {} electrical {}}
  foreach line [split [string trim [read_file $out_dir/$name.txt]] "\n"] {
    if {$line eq ""} continue
    dict lappend result [lindex $line 0] [lrange $line 1 end]
  }
  return $result
}

set shift_before [shift_check $in_db recover_shift_before {}]

# ----------------------------------------------------------------------------
# Functional timing at every corner
# ----------------------------------------------------------------------------

foreach line [timing_setup $in_db $spef func] {
  eval $line
}

set setup_before [slack_table [thin_paths max $setup_margin all]]
set hold_before  [slack_table [thin_paths min $hold_margin all]]
set electrical_before [dict keys [electrical_violators]]
set worst_before [list [worst_slack max] [worst_slack min]]
puts [format "func before: worst setup %.1f ps, worst hold %.1f ps, %d endpoints under the setup margin, %d under the hold margin, %d slew or capacitance violators" \
  {*}$worst_before [dict size $setup_before] [dict size $hold_before] [llength $electrical_before]]
puts [format "shift before: %d endpoints under the setup margin, %d under the hold margin, %d slew or capacitance violators" \
  [llength [dict get $shift_before setup]] [llength [dict get $shift_before hold]] [llength [dict get $shift_before electrical]]]
tee -file $out_dir/recover_power_before.rpt { report_power -scene SS -digits 4 }

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# Clock tree cells, clock gates, tie cells, SRAMs, taps and fill stay as they
# are. A cell whose output carries a clock is part of the tree. Flip-flops
# and latches stay too. Their RVT twins load the clock 4% less (SDFHx1 0.520
# against 0.540 fF at FF), which moves the tree's latencies, and in a trial
# on the partition the SRAM write ports lost hold that no swap on their
# paths explained.
set skipped {ICG* TIE* TAPCELL* FILLER* DECAP* SDF* DFF* DHL* DLL* ASYNC*}

# Instances are named as the timer names them, as the paths give them, and
# not with the database's escaped brackets.
proc timer_name {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}

set candidates {}
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]] {
  set db_inst [[ord::get_db_block] findInst $inst]
  set master [[$db_inst getMaster] getName]
  if {[[$db_inst getMaster] isBlock]} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} $master]} continue
  set kept 0
  foreach pattern $skipped {
    if {[string match $pattern $master]} {
      set kept 1
    }
  }
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set kept 1
    }
    set pin [get_pins -quiet $inst/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [llength [get_property $pin clocks]]} {
      set kept 1
    }
  }
  if {!$kept} {
    lappend candidates [timer_name $inst]
  }
}
puts "[llength $candidates] LVT and SLVT cells outside the clock network"

# SLVT goes to LVT and LVT to RVT, where the kit has the twin.
proc twin {master} {
  global twins
  if {![dict exists $twins $master]} {
    set target {}
    if {[string match *_ASAP7_75t_SL $master]} {
      set target [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    } elseif {[string match *_ASAP7_75t_L $master]} {
      set target [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
    }
    if {$target ne {} && ![llength [get_lib_cells -quiet */$target]]} {
      set target {}
    }
    dict set twins $master $target
  }
  return [dict get $twins $master]
}
set twins {}

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst/*] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc master_of {inst} {
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] $inst]
  return [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

# ----------------------------------------------------------------------------
# Checks after a batch
# ----------------------------------------------------------------------------

# Setup is mended one swapped cell a path at a time, the one with the
# longest step, so that a path over the margin keeps what swaps it can.
# Hold, slew and capacitance take back every swap near the failing path.
proc mend_functional {} {
  global setup_margin hold_margin setup_before hold_before electrical_before
  set undone 0
  for {set round 0} {1} {incr round} {
    set setup [regressions [thin_paths max $setup_margin $setup_before]]
    if {![llength $setup]} break
    if {$round == 200} {
      error "setup still under the margin at [llength $setup] endpoints after 200 rounds"
    }
    set count [undo_on_paths $setup worst]
    if {!$count} {
      error "setup under the margin at [lindex $setup 0 0] with no swap of this batch near it"
    }
    incr undone $count
  }
  for {set round 0} {1} {incr round} {
    set hold [regressions [thin_paths min $hold_margin $hold_before]]
    if {![llength $hold]} break
    if {$round == 20} {
      error "hold still under the margin at [llength $hold] endpoints after 20 rounds"
    }
    set count [undo_on_paths $hold all]
    if {!$count} {
      error "hold under the margin at [lindex $hold 0 0] with no swap of this batch near it"
    }
    incr undone $count
  }
  for {set round 0} {1} {incr round} {
    set electrical {}
    dict for {pin instances} [electrical_violators] {
      if {$pin ni $electrical_before} {
        lappend electrical [list $pin 0 [dict create {*}[concat {*}[lmap inst $instances { list $inst 0.0 }]]]]
      }
    }
    if {![llength $electrical]} break
    if {$round == 20} {
      error "[llength $electrical] slew or capacitance violators left after 20 rounds"
    }
    set count [undo_on_paths $electrical all]
    if {!$count} {
      error "slew or capacitance violated at [lindex $electrical 0 0] with no swap of this batch near it"
    }
    incr undone $count
  }
  return $undone
}

# ----------------------------------------------------------------------------
# Hold under the margin
# ----------------------------------------------------------------------------

# The routed level takes no new buffer, so an endpoint under the hold margin
# gets the RVT twin of the flip-flop that launches its worst path, which has
# the same footprint and is about 8 ps slower from clock to output at FF. A
# swap that costs setup under the margin, or thins another endpoint's hold,
# goes back. The endpoints it mends set the hold table that the passes below
# may not thin.
set swapped  {}
set rejected {}
set pass_swaps {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} continue
  set inst [get_full_name [get_cells -of_objects $start]]
  set master [master_of $inst]
  if {![regexp {^(SDF|DFF)\S*_ASAP7_75t_L$} $master] || [dict exists $pass_swaps $inst]} continue
  if {[twin $master] eq {}} continue
  dict set pass_swaps $inst $master
}
set hold_tried [dict size $pass_swaps]
foreach inst [dict keys $pass_swaps] {
  replace_cell $inst [twin [dict get $pass_swaps $inst]]
}
set hold_undone [mend_functional]
set swapped $pass_swaps
set hold_before [slack_table [thin_paths min $hold_margin all]]
puts [format "hold: %d launching flip-flops tried, %d taken back, worst setup %.1f ps, worst hold %.1f ps, %d endpoints under the hold margin" \
  $hold_tried $hold_undone [worst_slack max] [worst_slack min] [dict size $hold_before]]

# ----------------------------------------------------------------------------
# Passes by slack band
# ----------------------------------------------------------------------------

# Each pass swaps every cell whose worst setup slack is above its band, and
# the checks then take back what they must. A cell that was taken back is
# not tried again. An SLVT cell that became LVT may go on to RVT.
set bands [list 250 150 100 70 50 35 25 [expr {$setup_margin + 5}]]

foreach band $bands {
  set pass_swaps {}
  foreach inst $candidates {
    if {[dict exists $rejected $inst]} continue
    if {[twin [master_of $inst]] eq {}} continue
    if {[cell_slack $inst] < $band} continue
    dict set pass_swaps $inst [master_of $inst]
  }
  set tried [dict size $pass_swaps]
  foreach inst [dict keys $pass_swaps] {
    replace_cell $inst [twin [dict get $pass_swaps $inst]]
  }
  set undone [mend_functional]
  dict for {inst master} $pass_swaps {
    if {![dict exists $swapped $inst]} {
      dict set swapped $inst $master
    }
  }
  puts [format "band %5.1f ps: %5d tried, %5d taken back, worst setup %.1f ps, worst hold %.1f ps" \
    $band $tried $undone [worst_slack max] [worst_slack min]]
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The shift constraints are judged in a session of their own on a trial
# database. Swaps near a shift path that is new or thinner under a limit
# are taken back, and the functional checks are run again.
set shift_setup_before [slack_table [dict get $shift_before setup]]
set shift_hold_before  [slack_table [dict get $shift_before hold]]
set shift_electrical_before [lmap item [dict get $shift_before electrical] { lindex $item 0 }]
for {set round 0} {$round < 5} {incr round} {
  write_db $out_dir/recover_trial.odb
  set shift [shift_check $out_dir/recover_trial.odb recover_shift_$round \
    [dict create setup $shift_setup_before hold $shift_hold_before]]
  set failing [concat [regressions [dict get $shift setup]] [regressions [dict get $shift hold]] \
    [lmap item [dict get $shift electrical] { if {[lindex $item 0] in $shift_electrical_before} continue; set item }]]
  puts "shift check $round: [llength $failing] endpoints or pins new or thinner under a limit"
  if {![llength $failing]} break
  set pass_swaps $swapped
  set count [undo_on_paths $failing all]
  if {!$count} {
    error "shift limit missed at [lindex $failing 0 0] with no swap near it"
  }
  mend_functional
  set swapped $pass_swaps
}
if {[llength $failing]} {
  error "shift checks still fail after five rounds"
}
file delete $out_dir/recover_trial.odb

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set lines {}
foreach inst [lsort [dict keys $swapped]] {
  lappend lines "$inst [dict get $swapped $inst] [master_of $inst]"
}
write_file $out_dir/recover_swaps.txt "[join $lines \n]\n"
puts "[dict size $swapped] cells swapped, [dict size $rejected] taken back"
puts [format "func after: worst setup %.1f ps (%.1f before), worst hold %.1f ps (%.1f before)" \
  [worst_slack max] [lindex $worst_before 0] [worst_slack min] [lindex $worst_before 1]]
tee -file $out_dir/recover_power_after.rpt { report_power -scene SS -digits 4 }

# Downsizing is only estimated: each cell with 50 ps of setup slack or more
# takes the smallest allowed size of its own threshold voltage in a trial,
# the power is read, and every size goes back. A new size changes pin
# shapes, so it would need the level routed again.
proc smaller_size {master} {
  global dont_resize_into smaller_sizes
  if {[dict exists $smaller_sizes $master]} {
    return [dict get $smaller_sizes $master]
  }
  set best {}
  if {[regexp {^(.+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} $master -> family vt]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    set best_area [get_property $cell area]
    foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set name [get_name $other]
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} continue
      set allowed 1
      foreach pattern [lsearch -all -inline -not -exact $dont_resize_into *_ASAP7_75t_R] {
        if {[string match $pattern $name]} {
          set allowed 0
        }
      }
      if {!$allowed || [get_property $other area] >= $best_area} continue
      if {[lsort [lmap pin [get_lib_pins -of_objects $other] { get_name $pin }]] ne $pins} continue
      set best $name
      set best_area [get_property $other area]
    }
  }
  dict set smaller_sizes $master $best
  return $best
}
set smaller_sizes {}

set larger {}
foreach inst $candidates {
  set master [master_of $inst]
  set smaller [smaller_size $master]
  if {$smaller ne {} && [cell_slack $inst] >= 50} {
    dict set larger $inst [list $master $smaller]
  }
}
dict for {inst sizes} $larger {
  replace_cell $inst [lindex $sizes 1]
}
tee -file $out_dir/recover_downsize.rpt { report_power -scene SS -digits 4 }
dict for {inst sizes} $larger {
  replace_cell $inst [lindex $sizes 0]
}
puts "downsizing trial: [dict size $larger] cells with a smaller size and 50 ps of setup slack or more"

# ----------------------------------------------------------------------------
# Fill and database
# ----------------------------------------------------------------------------

# The partition is filled here, after the swaps. The filler placer matches
# each gap's implant to its neighbours, so RVT cells need RVT fillers.
if {[info exists ::env(RECOVER_FILL)]} {
  set fills {}
  foreach cell [concat $fill_cells [string map {_L _SL} $fill_cells] [string map {_L _R} $fill_cells]] {
    if {$cell ni $fills} {
      lappend fills $cell
    }
  }
  filler_placement $fills
  connect_supplies
}
check_placement -verbose
require_supply_connections
write_db $out_db

report_design_area
puts [threshold_share]
