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
cpr_lane_fix,bench_evm_pct,1.01
cpr_lane_fix,bench_pilot_latency_cycles,242
cpr_lane_fix,bench_throughput_gbps,576.001
cpr_lane_fix,bench_window_end_ns,5265
cpr_lane_fix,bench_window_start_ns,1709.4
cpr_lane_fix,cell_area_um2,3553
cpr_lane_fix,core_area_um2,9468.84
cpr_lane_fix,die_area_um2,9999.31
cpr_lane_fix,excepted_endpoints,0
cpr_lane_fix,exceptions,6
cpr_lane_fix,hold_slack_ns,0.003648
cpr_lane_fix,period_ns,0.888888
cpr_lane_fix,power_mw,20.453
cpr_lane_fix,setup_slack_ns,0.010167
cpr_lane_fix,synth_cells,25036
cpr_lane_fix,timed_endpoints,18678
cpr_lane_fix,wire_length_um,158456
cpr_lane_mend,bench_evm_pct,1.01
cpr_lane_mend,bench_pilot_latency_cycles,242
cpr_lane_mend,bench_throughput_gbps,576.001
cpr_lane_mend,bench_window_end_ns,5265
cpr_lane_mend,bench_window_start_ns,1709.4
cpr_lane_mend,cell_area_um2,3521.11
cpr_lane_mend,core_area_um2,9468.84
cpr_lane_mend,die_area_um2,9999.31
cpr_lane_mend,excepted_endpoints,0
cpr_lane_mend,exceptions,6
cpr_lane_mend,hold_slack_ns,0.008606
cpr_lane_mend,period_ns,0.888888
cpr_lane_mend,power_mw,20.8014
cpr_lane_mend,setup_slack_ns,0.006132
cpr_lane_mend,synth_cells,24661
cpr_lane_mend,timed_endpoints,18699
cpr_lane_mend,wire_length_um,169171
cpr_lane_spare,bench_evm_pct,1
cpr_lane_spare,bench_pilot_latency_cycles,243
cpr_lane_spare,bench_throughput_gbps,576.001
cpr_lane_spare,bench_window_end_ns,5234.8
cpr_lane_spare,bench_window_start_ns,1679.2
cpr_lane_spare,cell_area_um2,3549.56
cpr_lane_spare,core_area_um2,9468.84
cpr_lane_spare,die_area_um2,9999.31
cpr_lane_spare,excepted_endpoints,0
cpr_lane_spare,exceptions,6
cpr_lane_spare,hold_slack_ns,0.004178
cpr_lane_spare,period_ns,0.888888
cpr_lane_spare,power_mw,20.5316
cpr_lane_spare,setup_slack_ns,0.010499
cpr_lane_spare,synth_cells,25526
cpr_lane_spare,timed_endpoints,18778
cpr_lane_spare,wire_length_um,155498
cpr_top,bench_evm_pct,1
cpr_top,bench_pilot_latency_cycles,243
cpr_top,bench_throughput_gbps,576.001
cpr_top,bench_window_end_ns,5234.8
cpr_top,bench_window_start_ns,1679.2
cpr_top,cell_area_um2,8114.03
cpr_top,core_area_um2,95658.8
cpr_top,die_area_um2,97081.8
cpr_top,excepted_endpoints,37494
cpr_top,exceptions,10
cpr_top,hold_slack_ns,0.00408
cpr_top,max_delays_ns,35.8889
cpr_top,period_ns,0.888888
cpr_top,power_mw,163.762
cpr_top,setup_slack_ns,0.005531
cpr_top,synth_cells,44283
cpr_top,timed_endpoints,54909
cpr_top,wire_length_um,614652
cpr_top_eco,bench_evm_pct,1.01
cpr_top_eco,bench_pilot_latency_cycles,242
cpr_top_eco,bench_throughput_gbps,576.001
cpr_top_eco,bench_window_end_ns,5265
cpr_top_eco,bench_window_start_ns,1709.4
cpr_top_eco,cell_area_um2,8178.59
cpr_top_eco,core_area_um2,95658.8
cpr_top_eco,die_area_um2,97081.8
cpr_top_eco,excepted_endpoints,38235
cpr_top_eco,exceptions,10
cpr_top_eco,hold_slack_ns,0.003388
cpr_top_eco,max_delays_ns,35.8889
cpr_top_eco,period_ns,0.888888
cpr_top_eco,power_mw,163.586
cpr_top_eco,setup_slack_ns,0.00516
cpr_top_eco,synth_cells,43790
cpr_top_eco,timed_endpoints,55310
cpr_top_eco,wire_length_um,623896
cpr_top_fix,bench_evm_pct,1.01
cpr_top_fix,bench_pilot_latency_cycles,242
cpr_top_fix,bench_throughput_gbps,576.001
cpr_top_fix,bench_window_end_ns,5265
cpr_top_fix,bench_window_start_ns,1709.4
cpr_top_fix,cell_area_um2,8312.73
cpr_top_fix,core_area_um2,95658.8
cpr_top_fix,die_area_um2,97081.8
cpr_top_fix,excepted_endpoints,38243
cpr_top_fix,exceptions,10
cpr_top_fix,hold_slack_ns,0.00288
cpr_top_fix,max_delays_ns,35.8889
cpr_top_fix,period_ns,0.888888
cpr_top_fix,power_mw,163.365
cpr_top_fix,setup_slack_ns,0.000853
cpr_top_fix,synth_cells,44485
cpr_top_fix,timed_endpoints,55051
cpr_top_fix,wire_length_um,649359
cpr_top_mend,bench_evm_pct,1.01
cpr_top_mend,bench_pilot_latency_cycles,242
cpr_top_mend,bench_throughput_gbps,576.001
cpr_top_mend,bench_window_end_ns,5265
cpr_top_mend,bench_window_start_ns,1709.4
cpr_top_mend,cell_area_um2,8329.92
cpr_top_mend,core_area_um2,95658.8
cpr_top_mend,die_area_um2,97081.8
cpr_top_mend,excepted_endpoints,38250
cpr_top_mend,exceptions,10
cpr_top_mend,hold_slack_ns,0.002743
cpr_top_mend,max_delays_ns,35.8889
cpr_top_mend,period_ns,0.888888
cpr_top_mend,power_mw,164.804
cpr_top_mend,setup_slack_ns,0.005356
cpr_top_mend,synth_cells,43068
cpr_top_mend,timed_endpoints,55055
cpr_top_mend,wire_length_um,653823
cpr_top_spare,bench_evm_pct,1.01
cpr_top_spare,bench_pilot_latency_cycles,242
cpr_top_spare,bench_throughput_gbps,576.001
cpr_top_spare,bench_window_end_ns,5265
cpr_top_spare,bench_window_start_ns,1709.4
cpr_top_spare,cell_area_um2,8306.78
cpr_top_spare,core_area_um2,95658.8
cpr_top_spare,die_area_um2,97081.8
cpr_top_spare,excepted_endpoints,38235
cpr_top_spare,exceptions,10
cpr_top_spare,hold_slack_ns,0.003388
cpr_top_spare,max_delays_ns,35.8889
cpr_top_spare,period_ns,0.888888
cpr_top_spare,power_mw,163.588
cpr_top_spare,setup_slack_ns,0.007083
cpr_top_spare,synth_cells,43790
cpr_top_spare,timed_endpoints,55310
cpr_top_spare,wire_length_um,624598
