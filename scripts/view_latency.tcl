# Clock latency of a timing view with the blocks' own trees

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Set up the timing as the view's own session does
set ::env(TDI_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef

# Report the latency with each hardened block's tree counted in
# write_timing_model leaves that tree out of the view's clock tree path, so at the top the
# path stops at a partition's clk pin wherever a partition holds the earliest or latest register.
set report $::env(VIEW_DIR)/$::env(DESIGN_NAME)_latency_$::env(CORNERS).txt
report_clock_latency -include_internal_latency > $report
puts "view_latency: [file tail $report]"
