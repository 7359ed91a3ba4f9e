# tdi_partition dark-level ECO antenna repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_dark_route.odb 5_route.sdc

# Repair and route again until the check passes or three rounds are spent
source $::env(FASTROUTE_TCL)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_dark_antennas_drc.rpt -verbose 1]
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_dark_antennas.log
puts "eco: antenna check after [expr {$round - 1}] repair rounds, report in eco_dark_antennas.log"
global_connect
check_placement

# Write the routed database before fill
# The sizing pass after extraction fills it.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_route.odb
