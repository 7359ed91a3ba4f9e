# tdi_partition after the clock tree

# Read the constraints again with the tree built, so that the port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
estimate_parasitics -placement

# Root buffer at the clock pin and balanced port registers
if {[info exists ::env(CLOCK_ENTRY)] && $::env(CLOCK_ENTRY) eq "1"} {
  source $::env(BLOCK_DIR)/clock_entry.tcl
  read_sdc $::env(TDI_SDC)
  estimate_parasitics -placement
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
global_connect

# Report the slack that routing starts from
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
