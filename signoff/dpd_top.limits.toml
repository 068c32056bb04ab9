# Sankuru-DPD block: the specification's limits for the one level, dpd_top.
kind = "block"
kit = "asap7"
cells = 118000                     # twice the corrected estimate of 59,000 placed cells at six taps

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # supply on M8 and M9 above them

[power]
macro_mw = { fakeram_256x64 = 4.0 }   # capture SRAM figure, taken for all 18 since they share one master (coefficient SRAMs are 2 mW)

# Clocks, by mode. The first entry that matches binds.
[[timing.clock]]
name = ["clk_core", "fwd_clk*"]
modes = ["func"]
period_ns = 0.678168               # 1474.56 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.356336               # 737.28 MHz, synchronous 1:2
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz tester clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# Port budgets, by interface and mode. The first entry that matches binds.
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

# Mission goals
[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles, pin to pin
max = 34

[[goal]]
figure = "bench_samples_per_cycle" # FIGURE samples_per_cycle, sustained workload
min = 1.0

[[goal]]
figure = "throughput_msps"
value = "bench_samples_per_cycle * 1000 / period_clk_core_ns"
min = 1474.56

# Outline, fixed at RTL freeze from 66% utilization at 3:2
[[goal]]
figure = "die_area_um2"            # 220.32 x 146.88 um die, 213.84 x 142.56 um core
max = 32360.61
