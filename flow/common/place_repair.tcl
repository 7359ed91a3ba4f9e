# Setup repair after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Repair setup only
# Hold is judged and repaired after the clock tree, with propagated clocks.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
global_connect

# Report the placed slack at each corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
