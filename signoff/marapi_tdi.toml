# marapi_tdi sign-off configuration
include = "signoff/marapi_tdi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/marapi_tdi/1_synth.v"
odb = "build/marapi_tdi/6_final.odb"
gds = "build/marapi_tdi/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/marapi_tdi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marapi_tdi.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tdi_partition"
lef = "build/tdi_partition/abstract/tdi_partition.lef"
gds = "build/tdi_partition/6_final.gds"
lib = { slow = "build/tdi_partition/abstract/tdi_partition_slow.lib", typical = "build/tdi_partition/abstract/tdi_partition_typ.lib", fast = "build/tdi_partition/abstract/tdi_partition_fast.lib" }

# Scan chains are stitched after placement; the RTL declares the scan ports only.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and stitched by location after global placement"
