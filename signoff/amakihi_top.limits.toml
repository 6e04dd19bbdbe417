# Amakihi-BERT top level: limits from the specification
kind  = "block"
kit   = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner   = "SS"
macro_mw = { fakeregfile_128x64 = 1.2, fakeram_256x64 = 1.5 }

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = ["tb_clk"]
modes          = ["func"]
period_ns      = 6.4
uncertainty_ns = [0.010, 0.192]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Sample bus, west
[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 0.4]

# Decisions, east
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
output_ns = [0.0, 0.45]

# Host interface, north
[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Timebase, north
[[timing.port]]
name     = ["tb_strobe", "tb_time"]
modes    = ["func"]
input_ns = [0.0, 3.2]

# Scan chains, south
[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every other port in shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 26.6

# Outline: partitions at 54% utilization, channels of at most 12 um, bands
# sized by their wires, twice as wide as tall (479.52 um x 239.76 um)
[[goal]]
figure = "die_area_um2"
max    = 115000
