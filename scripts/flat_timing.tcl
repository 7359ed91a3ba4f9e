# Flat timing across the hierarchy

# Read the settings that flat_timing.sh passes
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set ::SIGNOFF_MODE $mode
puts "flat: mode $mode, corner $corner"

# Read the cell and SRAM views of the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top with the partition's own netlist
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design marapi_tdi
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# Annotate both levels, each partition instance from the partition's own extraction
read_spef $::env(FLAT_TOP_SPEF)
foreach instance [get_cells -filter "ref_name == tdi_partition" *] {
  set name [get_full_name $instance]
  read_spef -path $name $::env(FLAT_PART_SPEF)
  puts "flat: annotated $name"
}

# Time the block against its own constraints, with the port budgets counted from the
# propagated clock arrival as in sign-off
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_PERIOD)]} {
  # A shorter period makes the check's failing case
  create_clock -name clk -period $::env(FLAT_PERIOD) [get_ports clk]
  set_propagated_clock [get_clocks clk]
}

# Check that every net is annotated
report_parasitic_annotation

# Report the worst paths and the totals
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
# Report each partition instance's interface paths, so that one set of port budgets is
# seen to hold for all four
set instances {}
foreach cell [get_cells -filter "ref_name == tdi_partition" *] {
  lappend instances [get_full_name $cell]
}
foreach instance [lsort $instances] {
  foreach group {pix_* drift_* cfg_* part_id* rst_n res_ready res_valid res_sol res_slot* res_data*} {
    set pins [get_pins $instance/$group]
    if {[llength $pins] == 0} {
      puts "flat: no pins $instance/$group"
      puts "FLAT FAIL $mode $corner"
      exit 1
    }
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -unique_paths_to_endpoint]
      if {[llength $ends] == 0} {
        lappend slacks "untimed"
      } else {
        lappend slacks [format %.3f [expr {[get_property [lindex $ends 0] slack] * 1.0}]]
      }
    }
    puts [format "flat: interface %-14s %-10s setup %8s ns, hold %8s ns" $instance $group {*}$slacks]
  }
}

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "flat: worst setup slack %.3f ns, worst hold slack %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
exit 0
