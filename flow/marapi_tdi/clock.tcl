# marapi_tdi after the clock tree

source $::env(BLOCK_DIR)/clock_report.tcl

# Read the constraints again with the tree built, so that the port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
estimate_parasitics -placement

report_partition_clocks slow
if {[info exists ::env(CLOCK_ENTRY)] && $::env(CLOCK_ENTRY) eq "1"} {
  source $::env(BLOCK_DIR)/clock_entry.tcl
  read_sdc $::env(TDI_SDC)
  estimate_parasitics -placement
} else {
  # Delay each partition's clock pin until its registers meet the top's
  # The tree builder allows for the insertion delay of the partition's view, but its long
  # register tree leaves the partitions' registers up to 0.4 ns early. A buffer in front of
  # a partition's clock pin adds about 0.1 ns at the slow corner.
  set block [ord::get_db_block]
  foreach index {0 1 2 3} {
    for {set step 0} {$step < 8} {incr step} {
      set early [expr {[mean_clock_arrival clk slow] - [partition_arrival $index slow]}]
      if {$early < 0.05} break
      set iterm [[$block findInst u_partition_$index] findITerm clk]
      lassign [$iterm getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_partition_$index/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 12.0}]] \
        -buffer_name partition_${index}_clock_delay_$step
      estimate_parasitics -placement
    }
  }
}
detailed_placement
report_partition_clocks slow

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
report_partition_clocks slow
report_partition_clocks fast
