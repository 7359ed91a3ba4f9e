# tdi_partition dark-level ECO antenna check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_dark_route.odb 5_route.sdc

# Check the antennas without repair
# repair_antennas stopped with a segmentation fault in RepairAntennas::setDiodeLoc on this
# database, both in the routing session and in a session of its own, so the violations it
# finds are left for sign-off's antenna check to count.
set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_dark_antennas.log]
puts "eco: $violations nets with antenna violations left, listed in eco_dark_antennas.log"

# Write the routed database before fill
# The sizing pass after extraction fills it.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_route.odb
