# ----------------------------------------------------------------------------
# dpd_top_1966.toml : sign-off configuration of the 1966.08 MHz grade
# ----------------------------------------------------------------------------
include        = "signoff/dpd_top_1966.limits.toml"
design         = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/dpd_top_1966/synth/dpd_top.v"
def   = "build/dpd_top_1966/final.def"
gds   = "build/dpd_top_1966/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dpd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dpd_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches 16 chains, spare flops included, after the clock tree; the RTL leaves scan_in unread and scan_out at 0"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low bit of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer in its own clock domain"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Release 3.1 keeps release 3.0's routed power as its ceiling (162.6 mW at
# TT on the workload, run R33) and takes the 65-step outline, one row step
# below the locked ceiling of 32,360.61 um2.
[[goal]]
figure = "power_mw"
max    = 162.6

[[goal]]
figure = "die_area_um2"
max    = 31415.82
