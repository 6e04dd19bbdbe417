# ============================================================================
# amakihi_top_shift.sdc
# Top-level constraints in scan shift
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

# The tester drives one 100 MHz clock into all three clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk cfg_clk tb_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Every scan flip-flop takes its scan input and every regional gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical-only, so their arcs take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min 0    $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
