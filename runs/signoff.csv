name,figure,value
dpd_top,bench_latency_cycles,27
dpd_top,bench_samples_per_cycle,1
dpd_top,cell_area_um2,7406
dpd_top,core_area_um2,28665.4
dpd_top,die_area_um2,30485
dpd_top,excepted_endpoints,108
dpd_top,exceptions,10
dpd_top,hold_slack_ns,0.005365
dpd_top,max_delays_ns,2.0345
dpd_top,multicycles,-1
dpd_top,period_ns,0.678168
dpd_top,power_mw,115.553
dpd_top,setup_slack_ns,0.005545
dpd_top,synth_cells,39326
dpd_top,throughput_msps,1474.56
dpd_top,timed_endpoints,32258
dpd_top,wire_length_um,342320
dpd_top_1966,bench_latency_cycles,27
dpd_top_1966,bench_samples_per_cycle,1
dpd_top_1966,cell_area_um2,7850.69
dpd_top_1966,core_area_um2,29568.2
dpd_top_1966,die_area_um2,31415.8
dpd_top_1966,excepted_endpoints,172
dpd_top_1966,exceptions,12
dpd_top_1966,hold_slack_ns,0.005449
dpd_top_1966,max_delays_ns,1.52588
dpd_top_1966,multicycles,2
dpd_top_1966,period_ns,0.508626
dpd_top_1966,power_mw,160.87
dpd_top_1966,setup_slack_ns,0.00426
dpd_top_1966,synth_cells,41416
dpd_top_1966,throughput_msps,1966.08
dpd_top_1966,timed_endpoints,35220
dpd_top_1966,wire_length_um,355677
dpd_top_eco,bench_latency_cycles,27
dpd_top_eco,bench_samples_per_cycle,1
dpd_top_eco,cell_area_um2,7406
dpd_top_eco,core_area_um2,28665.4
dpd_top_eco,die_area_um2,30485
dpd_top_eco,excepted_endpoints,108
dpd_top_eco,exceptions,10
dpd_top_eco,hold_slack_ns,0.005365
dpd_top_eco,max_delays_ns,2.0345
dpd_top_eco,multicycles,-1
dpd_top_eco,period_ns,0.678168
dpd_top_eco,power_mw,115.562
dpd_top_eco,setup_slack_ns,0.005545
dpd_top_eco,synth_cells,39445
dpd_top_eco,throughput_msps,1474.56
dpd_top_eco,timed_endpoints,32266
dpd_top_eco,wire_length_um,342829
