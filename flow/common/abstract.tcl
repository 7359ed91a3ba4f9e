# Timing view and abstract of a hardened level, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stem $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without a clock driver
# write_timing_model counts the clock port's driving cell into every arc, so the view is
# written with the clock port driven ideally.
set ::env(TDI_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Read the extracted parasitics of a routed level, or estimate them from placement
# They are read after the constraints, which would otherwise leave the loads unannotated.
if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# Report what the top's tree must allow for
report_clock_min_period
report_clock_latency

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}

# Write the port registers' latency beside the slow view
# The view states its tree's shortest and longest path over all registers; the top's tree
# balances its interface registers to the registers at each port instead.
if {$corner eq "slow" && [info exists ::env(CLOCK_ENTRY)] && $::env(CLOCK_ENTRY) eq "1"
    && $::env(DESIGN_NAME) eq "tdi_partition"} {
  source $::env(PROJECT_ROOT)/scripts/clock_balance_eco.tcl
  source $::env(PROJECT_ROOT)/scripts/port_latency.tcl
  write_port_latency [ord::get_db_block] $::env(VIEW_DIR)/$::env(DESIGN_NAME)_port_latency.txt
}
