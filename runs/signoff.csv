name,figure,value
tme_arbiter,bench_latency_cycles,10
tme_arbiter,bench_mbist_cycles,2681
tme_arbiter,bench_ops_per_cycle,1
tme_arbiter,cell_area_um2,3609.15
tme_arbiter,core_area_um2,5826.11
tme_arbiter,die_area_um2,6160.52
tme_arbiter,excepted_endpoints,16
tme_arbiter,exceptions,3
tme_arbiter,hold_slack_ns,0.001752
tme_arbiter,period_ns,1
tme_arbiter,power_mw,4.03035
tme_arbiter,setup_slack_ns,0.016488
tme_arbiter,synth_cells,25047
tme_arbiter,timed_endpoints,19239
tme_arbiter,wire_length_um,162308
tme_bank,bench_latency_cycles,10
tme_bank,bench_mbist_cycles,2681
tme_bank,bench_ops_per_cycle,1
tme_bank,cell_area_um2,4745.1
tme_bank,core_area_um2,18624.9
tme_bank,die_area_um2,19221.7
tme_bank,excepted_endpoints,30
tme_bank,exceptions,4
tme_bank,hold_slack_ns,0.002135
tme_bank,period_ns,1
tme_bank,power_mw,25.4148
tme_bank,setup_slack_ns,0.004294
tme_bank,synth_cells,28970
tme_bank,timed_endpoints,52743
tme_bank,wire_length_um,274135
tme_top,bench_latency_cycles,10
tme_top,bench_mbist_cycles,2681
tme_top,bench_ops_per_cycle,1
tme_top,cell_area_um2,1061.73
tme_top,core_area_um2,141359
tme_top,die_area_um2,149621
tme_top,excepted_endpoints,917
tme_top,exceptions,15
tme_top,hold_slack_ns,0.006921
tme_top,max_delays_ns,1
tme_top,period_ns,1
tme_top,power_mw,112.318
tme_top,setup_slack_ns,0.064977
tme_top,synth_cells,3989
tme_top,timed_endpoints,19623
tme_top,wire_length_um,305360
