# ============================================================================
# common.tcl
# Platform paths, libraries and shared flow steps
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT gives the flops and clock buffers. SLVT is only offered to timing
# repair, which keeps its share of cells low for leakage. RVT is read for the
# partition's hold buffers and the recovery on the routed levels, and every
# other repair is barred from it.
set synth_vts {L}
set place_vts {L SL R}

set macro_names {fakeregfile_128x64 fakeram_256x64}

# DFFHQx4 has no scan twin, so it is kept out of mapping. Scan flops are
# placed by hand and may then be resized by repair.
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set dont_resize_into {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

set buffer_cell   BUFx4_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell  {TIELOx1_ASAP7_75t_L L}
set tap_cell      TAPCELL_ASAP7_75t_L

proc liberty_files {corner vts} {
  global lib_dir
  set dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  set files {}
  foreach vt $vts {
    dict for {group date} $dates {
      set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib
      if {[file exists $lib_dir/$name.gz]} {
        lappend files $lib_dir/$name.gz
      } else {
        lappend files $lib_dir/$name
      }
    }
  }
  return $files
}

proc macro_liberty_files {} {
  global lib_dir macro_names
  return [lmap name $macro_names { string cat $lib_dir/$name.lib }]
}

proc cell_lef_files {vts} {
  global lef_dir
  return [lmap vt $vts { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
}

# ----------------------------------------------------------------------------
# Yosys steps
# ----------------------------------------------------------------------------

proc read_synthesis_libraries {} {
  global synth_vts
  foreach lib [concat [liberty_files SS $synth_vts] [macro_liberty_files]] {
    yosys read_liberty -lib $lib
  }
}

# The kit's adder cells (FAx1, HAxp5) are slow at SS, so adders are left to
# the Kogge-Stone map and ABC.
proc synthesize {design out_dir} {
  global synth_vts dont_use_cells buffer_cell tie_high_cell tie_low_cell
  set cell_libs     [liberty_files SS $synth_vts]
  set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
  set liberty_args  [concat {*}[lmap lib $cell_libs { list -liberty $lib }]]

  yosys hierarchy -check -top $design
  yosys synth -top $design -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  yosys opt -purge

  # Registers keep the names of the signals they drive, so that timing reports
  # and scan chains can be read against the RTL.
  yosys rename -wire -suffix _reg {t:$_*DFF*}

  yosys dfflibmap {*}$liberty_args {*}$dont_use_args
  yosys opt
  yosys setundef -zero

  write_file $out_dir/abc.constr "set_driving_cell $buffer_cell\nset_load 3.9\n"
  yosys abc -D 1000 -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args

  yosys splitnets
  yosys opt_clean -purge
  yosys hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
  yosys opt_clean -purge

  yosys tee -o $out_dir/synth_check.rpt check -mapped
  yosys tee -o $out_dir/synth_stat.rpt stat {*}$liberty_args
  yosys check -assert -mapped
  yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
}

# ----------------------------------------------------------------------------
# OpenROAD steps
# ----------------------------------------------------------------------------

# Technology, cells, SRAMs and any abstracts that the level instantiates.
proc read_platform {{abstracts {}}} {
  global lef_dir macro_names place_vts
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [cell_lef_files $place_vts] {
    read_lef $lef
  }
  foreach name $macro_names {
    read_lef $lef_dir/$name.lef
  }
  foreach lef $abstracts {
    read_lef $lef
  }
}

proc read_timing_views {{abstracts {}} {corner SS}} {
  global place_vts platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [liberty_files $corner $place_vts] {
    read_liberty $lib
  }
  foreach lib [macro_liberty_files] {
    read_liberty $lib
  }
  foreach lib $abstracts {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for repair after the clock tree. The
# SRAMs and the partition views have their own file at each corner or one
# typical view for both.
proc read_repair_corners {{abstracts {}}} {
  global place_vts platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [liberty_files $corner $place_vts] {
      read_liberty -corner $corner $lib
    }
    foreach lib [macro_liberty_files] {
      read_liberty -corner $corner $lib
    }
    foreach lib $abstracts {
      read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $lib]
    }
  }
}

# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# log of the read is searched and the stage stopped on the first one.
proc read_constraints {sdc} {
  tee -variable ::sdc_log -quiet [list read_sdc $sdc]
  set sdc_log $::sdc_log
  set misses [regexp -all -inline -line {^.*not found.*$} $sdc_log]
  foreach line $misses {
    puts "Error: $sdc: $line"
  }
  if {[llength $misses]} {
    error "[llength $misses] names in $sdc match nothing"
  }
}

proc require_constrained_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set lines [split [string trim [read_file $report]] "\n"]
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    puts [join [lrange $lines 0 20] "\n"]
    error "unconstrained endpoints, see $report"
  }
}

# Bit names of a bus, least significant first.
proc bits {name msb lsb} {
  set pins {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend pins "${name}\[$bit\]"
  }
  return $pins
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc report_stage {name} {
  global out_dir
  set report $out_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_design_area >> $report
  set channel [open $report a]
  puts $channel [threshold_share]
  close $channel
  report_design_area
  report_wns -digits 1
  report_tns -digits 1
  puts [threshold_share]
}

# Every supply pin of every instance must be on its own net.
proc require_supply_connections {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        if {$missing < 20} {
          puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are not connected"
  }
}

# ----------------------------------------------------------------------------
# Routing, fill and repair settings
# ----------------------------------------------------------------------------

set hold_margin        10
set slew_margin        15
# The RVT hold buffers need fillers of their own implant (DPL-0050).
set fill_cells         [concat {*}[lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  list ${name}_ASAP7_75t_L ${name}_ASAP7_75t_R
}]]
set rc_rules           $platform_dir/rcx_patterns.rules

# Hold repair may take the kit's delay cells, which give two to four times
# the delay of a BUFx2 for about its area, so a path needs fewer cells. They
# stay barred from every other repair, whose loads they are too weak for.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {args} {
  global hold_cells
  unset_dont_use $hold_cells
  set status [catch {repair_timing -hold {*}$args} message options]
  set_dont_use $hold_cells
  return -options $options $message
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# The scan enable is a constant in the functional constraints, which repair
# would leave unbuffered. It is freed so that its tree gets built, and held
# to the shift budget (3 ns in, 10 ns period) rather than to the functional
# period. It is a constant in both modes, so its hold is not repaired.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay 6500 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

proc threshold_share {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr total
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set lines {}
  dict for {vt count} $counts {
    lappend lines [format "%-5s %7d cells %5.1f%%" ${vt}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return [join $lines "\n"]
}
