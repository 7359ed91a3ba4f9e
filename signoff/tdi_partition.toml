# tdi_partition sign-off configuration
include = "signoff/tdi_partition.limits.toml"
design = "designs/tdi_partition.json"
patience = 2

[files]
synth = "build/tdi_partition/1_synth.v"
odb = "build/tdi_partition/6_final.odb"
gds = "build/tdi_partition/6_final.gds"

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

# Port budgets of the partition, from the top's timing of the strip.
# Inputs come from top registers in the strip below the partition's south edge: about 1.5 ns
# outside (clock-to-output, up to 850 um of buffered wire, 100 ps of skew), so 4.0 ns leaves
# the top 2.5 ns spare and the partition 4.2 ns to its port register.
[[timing.port]]
name = ["pix_*", "drift_*", "cfg_*", "part_id*", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

# Results go from the partition's result register to a merger station in the strip.
[[timing.port]]
name = ["res_valid", "res_sol", "res_slot*", "res_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# The ready comes from a station register in the strip and reaches the readout directly.
[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 2.5]

# Scan shift, every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port, with the drivers and loads of the top's limits.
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

# The configuration bus carries 16 data bits to every partition register; ROW_ENABLE
# takes the low four, and the others are reserved for the partition's later registers.
[[allow]]
what = "unread_input"
names = ["cfg_data[4]", "cfg_data[5]", "cfg_data[6]", "cfg_data[7]", "cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "ROW_ENABLE is four bits wide; the upper data bits of a partition register write are reserved"

# The kit's extra DRC rules run on one core each and took over 40 minutes on the partition;
# above 10,000 cells a release leaves them out, so the working runs do too.
[decks]
extra_rules = false
