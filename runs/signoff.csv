name,figure,value
marapi_tdi,bench_line_cycles,576
marapi_tdi,bench_output_latency_cycles,17
marapi_tdi,cell_area_um2,167348
marapi_tdi,core_area_um2,8.96166e+06
marapi_tdi,die_area_um2,9.10818e+06
marapi_tdi,excepted_endpoints,562
marapi_tdi,exceptions,10
marapi_tdi,hold_slack_ns,0.052919
marapi_tdi,max_delays_ns,120.748
marapi_tdi,period_ns,8.474
marapi_tdi,power_mw,192.411
marapi_tdi,setup_slack_ns,0.243825
marapi_tdi,synth_cells,5956
marapi_tdi,timed_endpoints,8778
marapi_tdi,wire_length_um,955253
marapi_tdi_eco,bench_line_cycles,576
marapi_tdi_eco,bench_output_latency_cycles,17
marapi_tdi_eco,cell_area_um2,167348
marapi_tdi_eco,core_area_um2,8.96166e+06
marapi_tdi_eco,die_area_um2,9.10818e+06
marapi_tdi_eco,excepted_endpoints,562
marapi_tdi_eco,exceptions,10
marapi_tdi_eco,hold_slack_ns,0.052919
marapi_tdi_eco,max_delays_ns,120.748
marapi_tdi_eco,period_ns,8.474
marapi_tdi_eco,power_mw,196.429
marapi_tdi_eco,setup_slack_ns,0.252994
marapi_tdi_eco,synth_cells,5956
marapi_tdi_eco,timed_endpoints,8842
marapi_tdi_eco,wire_length_um,955253
marapi_tdi_lanes2,bench_line_cycles,576
marapi_tdi_lanes2,bench_output_latency_cycles,16
marapi_tdi_lanes2,cell_area_um2,167148
marapi_tdi_lanes2,core_area_um2,8.43104e+06
marapi_tdi_lanes2,die_area_um2,8.57234e+06
marapi_tdi_lanes2,excepted_endpoints,562
marapi_tdi_lanes2,exceptions,10
marapi_tdi_lanes2,hold_slack_ns,0.039189
marapi_tdi_lanes2,max_delays_ns,120.748
marapi_tdi_lanes2,period_ns,8.474
marapi_tdi_lanes2,power_mw,178.864
marapi_tdi_lanes2,setup_slack_ns,0.629609
marapi_tdi_lanes2,synth_cells,5956
marapi_tdi_lanes2,timed_endpoints,8842
marapi_tdi_lanes2,wire_length_um,925352
tdi_partition,bench_line_cycles,576
tdi_partition,bench_output_latency_cycles,17
tdi_partition,cell_area_um2,436153
tdi_partition,core_area_um2,1.81522e+06
tdi_partition,die_area_um2,1.87514e+06
tdi_partition,excepted_endpoints,0
tdi_partition,exceptions,4
tdi_partition,hold_slack_ns,0.018841
tdi_partition,period_ns,8.474
tdi_partition,power_mw,43.4704
tdi_partition,setup_slack_ns,0.089564
tdi_partition,synth_cells,25687
tdi_partition,timed_endpoints,15536
tdi_partition,wire_length_um,1.64819e+06
tdi_partition_eco,bench_line_cycles,576
tdi_partition_eco,bench_output_latency_cycles,17
tdi_partition_eco,cell_area_um2,464298
tdi_partition_eco,core_area_um2,1.81522e+06
tdi_partition_eco,die_area_um2,1.87514e+06
tdi_partition_eco,excepted_endpoints,0
tdi_partition_eco,exceptions,4
tdi_partition_eco,hold_slack_ns,0.045893
tdi_partition_eco,period_ns,8.474
tdi_partition_eco,power_mw,44.4753
tdi_partition_eco,setup_slack_ns,0.095373
tdi_partition_eco,synth_cells,26148
tdi_partition_eco,timed_endpoints,16160
tdi_partition_eco,wire_length_um,1.83857e+06
tdi_partition_lanes2,bench_line_cycles,576
tdi_partition_lanes2,bench_output_latency_cycles,16
tdi_partition_lanes2,cell_area_um2,359068
tdi_partition_lanes2,core_area_um2,1.69828e+06
tdi_partition_lanes2,die_area_um2,1.75632e+06
tdi_partition_lanes2,excepted_endpoints,0
tdi_partition_lanes2,exceptions,4
tdi_partition_lanes2,hold_slack_ns,0.05552
tdi_partition_lanes2,period_ns,8.474
tdi_partition_lanes2,power_mw,40.0923
tdi_partition_lanes2,setup_slack_ns,0.07796
tdi_partition_lanes2,synth_cells,20455
tdi_partition_lanes2,timed_endpoints,14162
tdi_partition_lanes2,wire_length_um,1.15836e+06
