# tdi_partition sign-off configuration after the dark-level ECO
include = "signoff/tdi_partition.limits.toml"
design = "designs/tdi_partition_eco.json"
patience = 2

[files]
synth = "build/eco/flow/tdi_partition/1_synth.v"
odb = "build/eco/flow/tdi_partition/6_final.odb"
gds = "build/eco/flow/tdi_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdi_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_partition.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets as for the frozen partition
[[timing.port]]
name = ["pix_*", "drift_*", "cfg_*", "part_id*", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_valid", "res_sol", "res_slot*", "res_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after global placement; the ECO adds its flops to the same chains"

# DARK_OFFSET takes cfg_data[11:0], so only the top four data bits stay unread.
[[allow]]
what = "unread_input"
names = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "the widest partition register, DARK_OFFSET, is twelve bits wide; the upper data bits of a partition register write are reserved"

# The ECO starts from the frozen routed partition and must leave its outline, pins, pin
# order and macros as they are.
[frozen]
start = "build/tdi_partition/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the dark-level ECO removes the old cones of the changed row-writer registers and row-buffer write data, and their antenna diodes; every other frozen cell keeps its place"

[decks]
extra_rules = false
