name,figure,value
ssc_channel,aspect_ratio,2.52
ssc_channel,bench_cycles,4860
ssc_channel,bench_four_bank_gbps,128
ssc_channel,bench_rd_to_rsp_cycles,9
ssc_channel,bench_req_to_cmd_cycles,6
ssc_channel,bench_throughput_gbps,128
ssc_channel,bench_workload_end_ns,4394.5
ssc_channel,bench_workload_start_ns,2394.5
ssc_channel,cell_area_um2,4236.1
ssc_channel,core_area_um2,10093.6
ssc_channel,die_area_um2,10581.6
ssc_channel,excepted_endpoints,432
ssc_channel,exceptions,20
ssc_channel,hold_slack_ns,0.011862
ssc_channel,max_delays_ns,1
ssc_channel,period_ns,1
ssc_channel,power_mw,68.8032
ssc_channel,setup_slack_ns,0.0209
ssc_channel,synth_cells,23765
ssc_channel,timed_endpoints,24104
ssc_channel,wire_length_um,192850
ssc_top,bench_cycles,4860
ssc_top,bench_four_bank_gbps,128
ssc_top,bench_rd_to_rsp_cycles,9
ssc_top,bench_req_to_cmd_cycles,6
ssc_top,bench_throughput_gbps,128
ssc_top,bench_workload_end_ns,4394.5
ssc_top,bench_workload_start_ns,2394.5
ssc_top,cell_area_um2,10112.7
ssc_top,core_area_um2,76680.1
ssc_top,die_area_um2,78001.4
ssc_top,excepted_endpoints,12
ssc_top,exceptions,11
ssc_top,hold_slack_ns,0.006863
ssc_top,max_delays_ns,1
ssc_top,period_ns,1
ssc_top,power_mw,317.66
ssc_top,setup_slack_ns,0.005025
ssc_top,synth_cells,40203
ssc_top,timed_endpoints,71832
ssc_top,wire_length_um,1.09375e+06
