name,figure,value
tdi_partition,hold_slack_ns,-0.106261
tdi_partition,period_ns,8.474
tdi_partition,setup_slack_ns,-0.191186
tdi_partition,synth_cells,25687
