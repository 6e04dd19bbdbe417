# ============================================================================
# mlse_chan.toml
# Sign-off configuration of the channel partition
# ============================================================================

include = "signoff/mlse_chan.limits.toml"
design  = "designs/mlse_chan.json"
patience = 2

[files]
synth = "build/chan/1_synth.v"
odb   = "build/chan/6_final.odb"
gds   = "build/chan/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/mlse_chan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mlse_chan_shift.sdc"]

# Sample store
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Partition port budgets, set from the top floorplan: every pin is registered
# next to it, and the top's band wiring takes 600 ps of the 1000 ps period.
[[timing.port]]
name      = ["sw_*", "tgt_*", "dr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

# The chains share the functional budget, since the SDC times every data
# port alike.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added at placement; the RTL declares scan_in and ties scan_out low, and uses scan_en only to hold the local clock gates open"

# Release 1.2 power: 5% below release 1.1's 29.393 mW on the same workload
[[goal]]
figure = "power_mw"
max    = 27.92

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 26.6
