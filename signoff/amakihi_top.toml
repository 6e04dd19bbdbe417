# ============================================================================
# amakihi_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/amakihi_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/6_final.odb"
gds   = "build/top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/amakihi_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/amakihi_top_shift.sdc"]

# Memories and the hardened partition
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "mlse_chan"
lef  = "build/chan/mlse_chan.lef"
gds  = "build/chan/6_final.gds"
lib  = { slow = "build/chan/mlse_chan_SS.lib", typical = "build/chan/mlse_chan_TT.lib", fast = "build/chan/mlse_chan_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added at placement; the RTL only declares the ports and ties scan_out low"
