# tdi_partition ECO extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE) 5_route.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

source $::env(BLOCK_DIR)/eco_timing.tcl
extract_corners $::env(ECO_TAG)
read_corners $::env(ECO_TAG)
report_eco $::env(ECO_TAG)
