# tdi_partition_lanes2 sign-off configuration
include = "signoff/tdi_partition_lanes2.limits.toml"
design = "designs/tdi_partition_lanes2.json"
patience = 2

[files]
synth = "build/lanes2/tdi_partition/1_synth.v"
odb = "build/lanes2/tdi_partition/6_final.odb"
gds = "build/lanes2/tdi_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdi_partition_lanes2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_partition_lanes2.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets as for the released partition
[[timing.port]]
name = ["pix_*", "drift_*", "cfg_*", "part_id*", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_valid", "res_sol", "res_slot*", "res_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# The reset arrives through the top strip's buffers after the top pin's 3.8 ns
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan chains are stitched after placement; the RTL declares the scan ports only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after global placement"

# DARK_OFFSET takes cfg_data[11:0], so only the top four data bits stay unread.
[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the widest partition register, DARK_OFFSET, is twelve bits wide; the upper data bits of a partition register write are reserved"

# late_stall, a run of the released levels' testbench that this level's description leaves
# out, since dark_level takes the twelfth place of the sign-off command's twelve runs
# (scripts/eco_designs.py). As an extra bench it counts for coverage and mutants; the bench
# item does not run it, and a release run does not count it.
[[extra_bench]]
top = "marapi_tdi_tb"
files = ["build/eco/src/tb/marapi_tdi_tb.sv"]
inc = ["build/eco/src"]
timescale = "1ns/1ps"
plusargs = ["+test=late_stall"]

[decks]
extra_rules = false
