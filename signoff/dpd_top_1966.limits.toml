# Sankuru-DPD block, 1966.08 MHz speed grade: the specification's limits for dpd_top_1966.
kind = "block"
kit = "asap7"
cells = 108000                     # twice the estimate of 54,000 placed cells with the pipeline cuts, tree and hold cells

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # supply on M8 and M9 above them

[power]
macro_mw = { fakeram_256x64 = 5.34 }  # capture SRAM figure of 4 mW at 1474.56 MHz scaled with the clock (x 4/3), taken for all 18

# Clocks, by mode. The first entry that matches binds.
[[timing.clock]]
name = ["clk_core", "fwd_clk*"]
modes = ["func"]
period_ns = 0.508626               # 1966.08 MHz, four times 491.52 MS/s
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.017252               # 983.04 MHz, synchronous 1:2
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz tester clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# Port budgets, by interface and mode: absolute, as at 1474.56 MHz. The first entry that matches binds.
[[timing.port]]
name = ["dac_data*", "dac_frame*"]   # east edge, against each lane's forwarded clock
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"

[[timing.port]]
name = ["in_*"]                    # west edge samples
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["s_axi_*"]                 # north edge AXI4-Lite on clk_cfg
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "*"                         # every port in scan shift, against scan_clk
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Goals
[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles, pin to pin
max = 34

[[goal]]
figure = "bench_samples_per_cycle" # FIGURE samples_per_cycle, sustained workload
min = 1.0

[[goal]]
figure = "throughput_msps"
value = "bench_samples_per_cycle * 1000 / period_clk_core_ns"
min = 1966.08

# Footprint ceiling: the 1474.56 MHz grade's first frozen outline (220.32 x 146.88 um die, 66 row steps)
[[goal]]
figure = "die_area_um2"
max = 32360.61
