# marapi_tdi_lanes2: the block's top level, around four tdi_partition_lanes2 instances.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the top's own cells: twice its 14,000-cell estimate.
cells = 28000

# The 3% static drop is shared: 1.0% at the top, 2.0% inside a partition.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, 118 MHz from the deserializer.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# Metrology clock, 50 MHz, asynchronous to clk.
[[timing.clock]]
name = ["met_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, 20 MHz on every clock port.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Ingress from the adjacent deserializer.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

# Output to the adjacent framer; its ready arrives like any adjacent block's output.
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]

# Metrology, on met_clk.
[[timing.port]]
name = ["met_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every port in scan shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port, and drivers and loads everywhere.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained workload at full drift: one line per 576 cycles.
[[goal]]
figure = "bench_line_cycles"
max = 576

# First beat of a line at most 20 cycles after its last stage row's last pixel.
[[goal]]
figure = "bench_output_latency_cycles"
max = 20

# Outline fixed before placement: 4,590.72 x 1,867.32 um (2.46:1), four partitions in a row
# with 40.32 um channels above the top logic strip.
[[goal]]
figure = "die_area_um2"
min = 8572342
max = 8572345
