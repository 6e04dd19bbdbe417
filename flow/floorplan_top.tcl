# ============================================================================
# floorplan_top.tcl
# Outline, partitions, SRAMs, gate bank and pins of the top
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set design     amakihi_top
set out_dir    $::env(BUILD_DIR)
set chan_dir   $::env(CHAN_DIR)
set chan_views $::env(CHAN_VIEWS)

read_platform [list $chan_dir/mlse_chan.lef]
read_timing_views [list $chan_views/mlse_chan_SS.lib]
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $project_dir/constraints/amakihi_top_func.sdc
require_constrained_endpoints $out_dir/floorplan_unconstrained.rpt

set block [ord::get_db_block]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc instances_of {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die is twice as wide as tall. Its height is the partition's plus the
# two bands, whose heights follow from their east-west track demand, and its
# width leaves the rest to the west and east strips.
lassign [master_size mlse_chan] chan_width chan_height
set core_margin  2.16
set south_band   19.44
set north_band   25.92
set channel      10.8

set die_height [expr {2 * $core_margin + $south_band + $chan_height + $north_band}]
set die_width  [expr {2 * $die_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# East strip
# ----------------------------------------------------------------------------

# The reorder SRAMs stand in two columns that face each other across a
# channel, their tops level with the partitions, where the decision returns
# arrive. The histogram banks stand at the east edge, below the output pins,
# and face the reorder columns across a second channel. The west strip takes
# what is left of the width.
lassign [master_size fakeregfile_128x64] reorder_width reorder_height
lassign [master_size fakeram_256x64] bank_width bank_height
set reorder [instances_of fakeregfile_128x64]
set banks   [instances_of fakeram_256x64]
if {[llength $reorder] != 8 || [llength $banks] != 2} {
  error "expected 8 reorder SRAMs and 2 histogram banks, found [llength $reorder] and [llength $banks]"
}

set sram_channel  10.8
set bank_left     [snap [expr {$core_right - $bank_width}] 0.054]
set column_b_left [snap [expr {$bank_left - $sram_channel - $reorder_width}] 0.054]
set column_a_left [snap [expr {$column_b_left - $sram_channel - $reorder_width}] 0.054]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# One master, mirrored about the vertical axis in turn, so that the clock
# pins of CH0 and CH1 (and of CH2 and CH3) face each other across a channel.
set chan_bottom [snap [expr {$core_bottom + $south_band}] 0.27]
set chan_left   [snap [expr {$column_a_left - $channel - 4 * $chan_width - 3 * $channel}] 0.054]
set west_strip  [expr {$chan_left - $core_left}]
if {$west_strip < $channel} {
  error [format "the west strip is %.2f um wide, the partitions do not fit" $west_strip]
}
# The partitions' M5 pins land on the top's M5 tracks (offset 12 nm, pitch
# 48 nm) when an upright copy starts on a multiple of the pitch. Mirroring
# puts a pin at (width - x), so a mirrored copy starts at twice the track
# offset less the width, modulo the pitch (half a pitch at 83.376 um).
set m5_pitch  48
set m5_offset 12
set mirror_offset [expr {((2 * $m5_offset - round($chan_width * 1000)) % $m5_pitch + $m5_pitch) % $m5_pitch / 1000.0}]
foreach index {0 1 2 3} orient {R0 MY R0 MY} {
  set offset [expr {$orient eq "MY" ? $mirror_offset : 0.0}]
  set left [expr {[snap [expr {$chan_left + $index * ($chan_width + $channel) - $offset}] 0.048] + $offset}]
  place_macro -macro_name u_ch$index -location [list $left $chan_bottom] -orientation $orient -exact
}

set column_top [dict create 0 [expr {$chan_bottom + $chan_height}] 1 [expr {$chan_bottom + $chan_height}]]
foreach name $reorder index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 2}]
  set left   [expr {$column ? $column_b_left : $column_a_left}]
  set orient [expr {$column ? "R0" : "MY"}]
  set bottom [expr {floor(([dict get $column_top $column] - $reorder_height) / 0.048) * 0.048}]
  dict set column_top $column $bottom
  place_macro -macro_name $name -location [list $left $bottom] -orientation $orient -exact
}

# The banks stand 2.16 um apart. Abutted, the wire to the lowest pin of the
# upper bank came within M4 spacing of the lower bank's blockage (R12).
set bank_gap 2.16
foreach name $banks index {0 1} {
  set bottom [snap [expr {$chan_bottom + $index * ($bank_height + $bank_gap)}] 0.048]
  place_macro -macro_name $name -location [list $bank_left $bottom] -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The SRAM pins escape on M4 from their vertical edges, so the rows stop
# 4.32 um short of those edges, as in the partition. Above and below a
# macro the power grid's straps end at its 1.08 um halo, and a rail that
# lies on the halo's edge gets no strap. The rows keep one row more away,
# so that both rails of every row are strapped.
set macro_halo   1.08
set macro_halo_x 4.32
set macro_halo_y 1.35
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Gate bank
# ----------------------------------------------------------------------------

# The six regional gates stand side by side in one row at the centre of the
# north band, under the clock pin, so that the trunk reaches all of them
# with one short net. Four sites between neighbours leave room for pin access.
set gates [instances_of ICG*]
if {[llength $gates] != 6} {
  error "expected six regional clock gates, found [llength $gates]"
}
set gate_master [[$block findInst [lindex $gates 0]] getMaster]
set gate_width  [ord::dbu_to_microns [$gate_master getWidth]]
set gate_pitch  [expr {$gate_width + 0.216}]
set gate_row_y  [snap [expr {$core_top - 4.32}] 0.54]
set gate_left   [snap [expr {$die_width / 2 - 3 * $gate_pitch}] 0.054]
foreach name $gates index {0 1 2 3 4 5} {
  set inst [$block findInst $name]
  set x [snap [expr {$gate_left + $index * $gate_pitch}] 0.054]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $gate_row_y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc span {edge from to} {
  global die_width die_height
  set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

set samples   [concat smp_valid [bits smp_data 191 0]]
set decisions [concat dec_valid [bits dec_data 63 0] [bits dec_err 31 0] dec_lock]
set host [concat \
  [bits s_axi_awaddr 15 0] [bits s_axi_awprot 2 0] s_axi_awvalid s_axi_awready \
  [bits s_axi_wdata 31 0] [bits s_axi_wstrb 3 0] s_axi_wvalid s_axi_wready \
  [bits s_axi_bresp 1 0] s_axi_bvalid s_axi_bready \
  [bits s_axi_araddr 15 0] [bits s_axi_arprot 2 0] s_axi_arvalid s_axi_arready \
  [bits s_axi_rdata 31 0] [bits s_axi_rresp 1 0] s_axi_rvalid s_axi_rready irq]
set timebase [concat tb_strobe [bits tb_time 47 0]]
set controls {cfg_clk tb_clk core_rst_n cfg_rst_n tb_rst_n}
set scan [concat scan_en [bits scan_in 39 0] [bits scan_out 39 0]]

# The decision pins sit on the east edge above the histogram banks.
set bank_top [expr {$chan_bottom + 2 * $bank_height + $bank_gap + $macro_halo}]
set decisions_from [expr {$bank_top / $die_height + 0.02}]

set_io_pin_constraint -group -order -pin_names $samples   -region [span left 0.10 0.90]
set_io_pin_constraint -group -order -pin_names $decisions -region [span right $decisions_from 0.95]
set_io_pin_constraint -group -order -pin_names $host      -region [span top 0.10 0.45]
set_io_pin_constraint -group -order -pin_names $controls  -region [span top 0.46 0.54]
set_io_pin_constraint -group -order -pin_names $timebase  -region [span top 0.55 0.75]
set_io_pin_constraint -group -order -pin_names $scan      -region [span bottom 0.30 0.70]

place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $out_dir/2_floorplan.odb
