name,figure,value
tdi_partition,bench_line_cycles,576
tdi_partition,bench_output_latency_cycles,17
tdi_partition,cell_area_um2,435877
tdi_partition,core_area_um2,1.81522e+06
tdi_partition,die_area_um2,1.87514e+06
tdi_partition,hold_slack_ns,0.04635
tdi_partition,period_ns,8.474
tdi_partition,power_mw,43.4131
tdi_partition,setup_slack_ns,-0.019208
tdi_partition,synth_cells,25687
tdi_partition,wire_length_um,1.64792e+06
