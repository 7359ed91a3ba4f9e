# marapi_tdi power grid

# Connect cell and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid
# Rails on Metal1 in the strip feed upright TopMetal1 straps, and TopMetal2 straps run
# across the whole die, over the partitions, as the block's supply pins. The TopMetal1
# straps stop at the core, so that only TopMetal2 reaches the die edge as pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 45.36 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# Join each partition's TopMetal1 supply pins to the TopMetal2 straps that cross it.
define_pdn_grid -name partition -macro -cells tdi_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
