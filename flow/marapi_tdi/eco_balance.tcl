# marapi_tdi interface clock balancing, after the closure ECO's second round
# The top's tree step delays each partition's clock pin until the partition's registers
# meet the top's mean arrival, which left the partitions' port registers up to 400 ps later
# than the top's interface registers. This round, run twice, balances them on the routed
# database as the two-lane derivative's closure ECO does (scripts/clock_balance_top.tcl):
# the four partition clock pins to one arrival, and each top register at a partition data
# port to that arrival plus the partition's latency at the ports it talks to. The first
# pass (BALANCE_PASS = 1) times on the second round's extraction and places the cells; the
# second times on the first pass's extraction, keeps its common arrival and resizes them.
# Each pass then mends hold at both corners and reroutes the nets that changed. The last
# round (eco_last.tcl) sizes capacitance and places the fill.
# ECO_PARASITICS names the extraction, BALANCE_LATENCY the partition's port latency table.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/tdi_partition/eco_timing.tcl

# Time on the extraction of the database as it stands
read_corners $::env(ECO_PARASITICS)
report_eco balance$::env(BALANCE_PASS)_in

remove_fillers
set masters [cell_masters $block]
set pins_before [net_pins $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The balancing cells that drive registers are buffers, as in the derivative: delay cells at
# the end of a register's clock broke the typical corner's 150 ps slew limit there.
set ::env(BALANCE_LADDER) {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
source $::env(PROJECT_ROOT)/scripts/clock_balance_top.tcl
set_propagated_clock [all_clocks]
report_eco balance$::env(BALANCE_PASS)

set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_eco balance$::env(BALANCE_PASS)_hold

legalize_changed $block $masters
report_eco balance$::env(BALANCE_PASS)_placed
reroute_changed $block $pins_before balance$::env(BALANCE_PASS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
