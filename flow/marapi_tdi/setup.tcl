# marapi_tdi netlist set-up after the floorplan

source $::env(FLOW_DIR)/common/scan.tcl

# Swap every flip-flop for its scan twin before the power grid exists
replace_scan_flops
