# ----------------------------------------------------------------------------
# dpd_top_eco.toml : sign-off configuration of release 2.1
# ----------------------------------------------------------------------------
include        = "signoff/dpd_top.limits.toml"
design         = "eco/design.json"
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/dpd_top_eco/synth/dpd_top.v"
def   = "build/dpd_top_eco/final.def"
gds   = "build/dpd_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The change is metal only, on the routed release 2.0 layout, and takes four
# of its spare flops and spare gates of five clusters. The power layers M8
# and M9 and every layer above the change's wiring are held.
[frozen]
start  = "build/dpd_top/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only change of release 2.0 on its spare cells and spare flops"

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
# Each SRAM is clocked only in its access cycles. The estimate in the
# specification's power section is about 123 mW at TT on the workload.
[[goal]]
figure = "power_mw"
max    = 135

# Release 2.0 takes the 64-step outline from its cell area at freeze: core
# 207.36 x 138.24 um, die 213.84 x 142.56 um, which is 30,485.03 um² and
# the 30,485 um² of the goal. The locked ceiling stays that of release 1.1.
[[goal]]
figure = "die_area_um2"
max    = 30485.04
