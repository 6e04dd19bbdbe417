# Amakihi-BERT channel partition: limits from the specification
kind  = "block"
kit   = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M6"

[power]
corner   = "SS"
macro_mw = { fakeregfile_128x64 = 1.2 }

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline: the partition core at 54% utilization (83.376 um x 190.08 um die)
[[goal]]
figure = "die_area_um2"
max    = 15900
