# tdi_partition after the clock tree

# Read the constraints again with the tree built, so that the port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)

# Repair setup and hold against the budgets, then legalize
repair_timing_helper
detailed_placement
