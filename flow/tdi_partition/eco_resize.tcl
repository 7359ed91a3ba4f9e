# tdi_partition ECO sizing pass

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_route.odb 5_route.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

source $::env(BLOCK_DIR)/eco_timing.tcl

# Time on the parasitics extracted after the ECO's route
read_corners route
report_eco route

# Size the cells on failing paths and reroute their pins
# Sizing only, so that no net is split and the rest of the wiring stays as routed. Pin swaps
# are left out, since their nets kept the old wires and reached the router unripped.
# With BALANCE_PORTS = 1, the port registers' clock balancing takes a second pass on this
# extraction first (trial, see scripts/clock_balance_partition.tcl).
set balance [expr {[info exists ::env(BALANCE_PORTS)] && $::env(BALANCE_PORTS) eq "1"}]
if {[sta::worst_slack -corner slow -max] < 0 || $balance} {
  set masters [cell_masters $block]
  set pins_before [net_pins $block]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells sg13g2_buf_1]
  if {$balance} {
    set ::env(BALANCE_PASS) 2
    source $::env(PROJECT_ROOT)/scripts/clock_balance_partition.tcl
    report_eco balance
    if {[sta::worst_slack -corner fast -min] < 0 || [sta::worst_slack -corner slow -min] < 0} {
      repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
      report_eco balance_hold
    }
  }
  if {[sta::worst_slack -corner slow -max] < 0} {
    repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
      -repair_tns 100
    report_eco resized
  }

  legalize_changed $block $masters
  report_eco resized_placed

  reroute_changed $block $pins_before resize
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
