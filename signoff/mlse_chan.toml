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
