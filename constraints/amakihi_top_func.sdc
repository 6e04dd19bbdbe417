# ============================================================================
# amakihi_top_func.sdc
# Top-level constraints in functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# cfg_clk comes from the same PLL as core_clk on a pin of its own, rising with
# every second core_clk edge. It is declared as a clock with the same origin
# rather than a generated one, because no path inside the block leads from
# core_clk to cfg_clk. Paths between the two are timed on the common edges.
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10 [get_clocks cfg_clk]

create_clock -name tb_clk -period 6400 [get_ports tb_clk]
set_clock_uncertainty -setup 192 [get_clocks tb_clk]
set_clock_uncertainty -hold  10  [get_clocks tb_clk]

# Shift is off in this mode, so every regional gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]
set tb_outside   [at_mean_arrival tb_clk]

# ----------------------------------------------------------------------------
# Samples and decisions
# ----------------------------------------------------------------------------

set samples   [get_ports {smp_valid smp_data[*]}]
set decisions [get_ports {dec_valid dec_data[*] dec_err[*] dec_lock}]

set_input_delay  {*}$core_outside -max 400 $samples
set_input_delay  {*}$core_outside -min 0   $samples
set_output_delay {*}$core_outside -max 450 $decisions
set_output_delay {*}$core_outside -min 0   $decisions

# ----------------------------------------------------------------------------
# Host interface
# ----------------------------------------------------------------------------

set host_inputs  [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*]
                             s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*]
                             s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set host_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                             s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]

set_input_delay  {*}$cfg_outside -max 1100 $host_inputs
set_input_delay  {*}$cfg_outside -min 0    $host_inputs
set_output_delay {*}$cfg_outside -max 1100 $host_outputs
set_output_delay {*}$cfg_outside -min 0    $host_outputs

# ----------------------------------------------------------------------------
# Timebase
# ----------------------------------------------------------------------------

set timebase [get_ports {tb_strobe tb_time[*]}]

set_input_delay {*}$tb_outside -max 3200 $timebase
set_input_delay {*}$tb_outside -min 0    $timebase

# The timebase crosses to cfg_clk by a toggle through two flip-flops, and its
# captured time is read only after that toggle, so one cfg_clk period bounds
# the data in either direction and hold is not checked.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks cfg_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks tb_clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks tb_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n cfg_rst_n tb_rst_n}]

# The input delays name only the synchronizing clock, so that every reset
# port and its first flip-flop count as constrained.
set_input_delay {*}$cfg_outside 0 [get_ports {core_rst_n cfg_rst_n}]
set_input_delay {*}$tb_outside  0 [get_ports tb_rst_n]

# The resets are asynchronous at their pins and taken in by two flip-flops of
# cfg_clk or tb_clk, so each keeps a bound of one cfg_clk period.
set_max_delay 2000 -ignore_clock_latency -from $resets

# A reset may change at any time relative to the synchronizing clock, so no
# hold check applies to it.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each chain keeps one clock. Bits 0 to 37 carry core_clk flip-flops, bit
# 38 the cfg_clk chain and bit 39 the tb_clk chain, each with 30% of its
# clock's period.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 38} {incr bit} {
  lappend core_scan_in  "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]

set_input_delay  {*}$core_outside -max 300  $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 300  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$cfg_outside  -max 600  [get_ports {scan_in[38]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[38]}]
set_output_delay {*}$cfg_outside  -max 600  [get_ports {scan_out[38]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[38]}]
set_input_delay  {*}$tb_outside   -max 1920 [get_ports {scan_in[39]}]
set_input_delay  {*}$tb_outside   -min 0    [get_ports {scan_in[39]}]
set_output_delay {*}$tb_outside   -max 1920 [get_ports {scan_out[39]}]
set_output_delay {*}$tb_outside   -min 0    [get_ports {scan_out[39]}]
