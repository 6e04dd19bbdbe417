# ============================================================================
# floorplan_chan.tcl
# Outline, sample store and pins of the partition
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set design  mlse_chan
set out_dir $::env(BUILD_DIR)

read_platform
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $project_dir/constraints/mlse_chan_func.sdc
require_constrained_endpoints $out_dir/floorplan_unconstrained.rpt

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is sized for 54% on the routed database. The width is a multiple
# of 0.432 um (sites and M5 tracks) and the height of 2.16 um (rows and M4
# tracks), so that every mirrored copy lands on the same grids.
set die_width   76.896
set die_height  190.08
set core_margin 1.08

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Sample store
# ----------------------------------------------------------------------------

# Four SRAMs sit in a row above the south pin band. Pairs face each other
# across a channel (FN, N, FN, N), so the write and read logic of two SRAMs
# shares one channel, and the pinless backs of the middle pair abut.
set srams [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $srams] != 4} {
  error "expected four sample SRAMs, found [llength $srams]"
}

set sram_master  [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width   [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height  [ord::dbu_to_microns [$sram_master getHeight]]
# The SRAM pins sit on the M4 track grid only when the macro's origin is a
# multiple of the M4 pitch (48 nm). The band makes the SRAM row start at
# 10.8 um, a multiple of both that pitch and the row height.
set band_height  9.72
set sram_bottom  [expr {$core_bottom + $band_height}]
set channel      [expr {($core_right - $core_left - 4 * $sram_width) / 2}]

set sram_left [list \
  $core_left \
  [expr {$core_left + $sram_width + $channel}] \
  [expr {$core_left + 2 * $sram_width + $channel}] \
  [expr {$core_right - $sram_width}]]
set sram_orient {MY R0 MY R0}

foreach name $srams left $sram_left orient $sram_orient {
  set left [expr {round($left / 0.054) * 0.054}]
  place_macro -macro_name $name -location [list $left $sram_bottom] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# About 150 pins on one edge of each SRAM escape on M4. The rows stop
# 4.32 um short of that edge, so that the pin wires have room, free of cells
# and rail vias, before they turn down to the logic. The other sides abut
# the core edge or the neighbouring SRAM.
set macro_halo_x 4.32
set macro_halo_y 1.08
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of the beat enter below the channel of the SRAM that stores them, in
# bit order. Block start, address and scan sit between the two groups.
set west_store [concat [bits sw_data 95 0] [bits sw_we 1 0]]
set east_store [concat [bits sw_data 191 96] [bits sw_we 3 2]]
set control [concat sw_clear sw_start [bits sw_addr 6 0] [bits sw_slot 4 0] \
  [bits sw_block 6 0] sw_head_fill [bits sw_real 2 0] \
  scan_en [bits scan_in 7 0] [bits scan_out 7 0]]
set north [concat tgt_valid [bits tgt_index 3 0] [bits tgt_value 5 0] \
  dr_valid dr_upper [bits dr_word 2 0] [bits dr_block 6 0] [bits dr_data 31 0] \
  [bits dr_sample 5 0] dr_fill dr_overrun]

proc span {from to} {
  global die_width
  return [format "%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
}

set_io_pin_constraint -group -order -pin_names $west_store -region bottom:[span 0.04 0.40]
set_io_pin_constraint -group -order -pin_names $control    -region bottom:[span 0.40 0.60]
set_io_pin_constraint -group -order -pin_names $east_store -region bottom:[span 0.60 0.96]
set_io_pin_constraint -group -order -pin_names $north      -region top:[span 0.10 0.80]

# The clock enters at the east end of the north edge, so that the mirrored
# neighbour brings its own clock pin to the same channel.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width - 2.0}] $die_height] \
  -pin_size {0.024 0.192} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $out_dir/2_floorplan.odb
