# ============================================================================
# amakihi_top_eco.toml
# Sign-off configuration of the release 1.1 ECO of the top
# ============================================================================

# The same top and limits as release 1.0, on the patched RTL and bench
# (eco/release_1.1.patch), with the routed release 1.0 top as the start.
include  = "signoff/amakihi_top.limits.toml"
name     = "amakihi_top"
design   = "build/eco/design.json"
patience = 4

# cfg_clk comes from the same PLL as core_clk and rises with every second
# core_clk edge (specification 8.1), so paths between them are timed on
# their common edges and need no synchronizer.
related_clocks = [["core_clk", "cfg_clk"]]

# The ECO's build folder, which a trial run can name with -D top=...
[vars]
top = "build/eco/top"

[files]
synth = "build/eco/1_synth.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# Everything but the patched cones stays as released. The new quiet-time
# flops join the cfg_clk leaf of the start-time request and its scan chain,
# and the new cone gates take free sites, where only fill stood. The first
# run of this configuration named the four removed gates, and the two
# patterns that it found matching no change were taken out.
[frozen]
start  = "build/top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_timebase.sample_quiet*", "_43972_", "_43973_", "_43974_", "_43975_"]
reason = "the quiet-time flops of the start-time request join the cfg_clk tree (release 1.1 ECO, specification 8.5), and the four gates of the old cones of sample_request and sample_wanted that the patch leaves without a load are removed"

# Goals written before the ECO's first run: no start cell moves, and the
# patch stays near the 5 flops and 33 gates of the patched cones.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "nets_rerouted"
max    = 150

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
# The calibrated views (Amakihi-BERT Integration Notes, section 6)
lib  = { slow = "build/chan/views/mlse_chan_SS.lib", typical = "build/chan/views/mlse_chan_TT.lib", fast = "build/chan/views/mlse_chan_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added at placement; the RTL only declares the ports and ties scan_out low"


# Crossings from tb_clk and the reset pins
[[crossing]]
scheme = "synchroniser"
from   = ["u_timebase.sample_ack_reg", "u_timebase.sample_request_reg", "u_timebase.strobe_toggle_reg",
          "u_timebase.clear_request_reg", "u_timebase.clear_ack_reg"]
reason = "timebase toggle, four-phase start-time request and four-phase toggle clear between tb_clk and cfg_clk, two flip-flops each (specification 8.4 and 8.5)"

[[crossing]]
scheme = "qualified"
from   = ["u_timebase.sample_time[*]_reg", "u_timebase.strobe_time[*]_reg"]
to     = ["bank_time[*]_reg", "interval_time[*]_reg"]
reason = "time counts held in tb_clk hold registers and loaded in the cfg_clk domain only after the synchronized toggle or acknowledge (specification 8.4)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["tb_rst_n"]
to     = ["u_tb_reset_sync.u_sync.meta_reg"]
reason = "asynchronous reset pin taken in by its own two-stage synchronizer (specification 8.5)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.u_sync.meta_reg"]
reason = "asynchronous reset pin taken in by its own two-stage synchronizer (specification 8.5)"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.u_sync.meta_reg"]
reason = "asynchronous reset pin taken in by its own two-stage synchronizer (specification 8.5)"


# Host bus bits that the register map does not use
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only, so bit 0 is always 0 (ports and registers, section 5.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot[*]", "s_axi_arprot[*]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
          "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
          "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, protection is ignored, and no writable field uses bit 7 or bits 9 to 31 (ports and registers, section 6)"
