name,figure,value
cpr_lane,bench_evm_pct,1
cpr_lane,bench_pilot_latency_cycles,243
cpr_lane,bench_throughput_gbps,576.001
cpr_lane,bench_window_end_ns,5234.8
cpr_lane,bench_window_start_ns,1679.2
cpr_lane,cell_area_um2,3497.71
cpr_lane,core_area_um2,9468.84
cpr_lane,die_area_um2,9999.31
cpr_lane,excepted_endpoints,0
cpr_lane,exceptions,6
cpr_lane,hold_slack_ns,0.004178
cpr_lane,period_ns,0.888888
cpr_lane,power_mw,20.5309
cpr_lane,setup_slack_ns,0.010499
cpr_lane,synth_cells,25526
cpr_lane,timed_endpoints,18778
cpr_lane,wire_length_um,155205
