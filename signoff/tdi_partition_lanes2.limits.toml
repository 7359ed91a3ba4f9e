# tdi_partition_lanes2: the hardened partition with two resampler lanes, placed four times
# in marapi_tdi_lanes2.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the partition's cells: twice its 16,000-cell estimate.
cells = 32000

# The 3% static drop is shared: 2.0% inside a partition, 1.0% at the top.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 118 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# Scan shift, 20 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Outline fixed before placement: 1,100.16 x 1,596.42 um, from the two-lane synthesis and
# the growth to placement measured on the released partition, for 53% utilization.
[[goal]]
figure = "die_area_um2"
min = 1756316
max = 1756319
