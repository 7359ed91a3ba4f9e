# marapi_tdi_lanes2 after the clock tree

# Buffer each data input port that meets logic directly
# The top's own scan chains are stitched to scan_in[16] to scan_in[19] after the port
# buffers are placed. The released top got a hold cell at the head of each chain, but here
# hold repair left scan_in[16] on its first flip-flop's SCD pin, and sign-off wants a
# buffer at every port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set direct {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} continue
    lappend direct [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $direct] == 0} continue
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { error "clock_gate: no pin shape for [$bterm getName]" }
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $direct \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_buffer_net
  puts "clock_gate: buffer at [$bterm getName] for [llength $direct] pins"
}

source $::env(BLOCK_DIR)/clock.tcl

# Stop unless setup and the reset's recovery into every partition are met
# The reset into the partitions was the released top's tightest path, and a tree that
# follows the port registers moved it past its budget before.
estimate_parasitics -placement
set misses 0
set worst [sta::worst_slack_cmd max]
puts [format "clock_gate: setup %.3f ns" [expr {$worst * 1e9}]]
if {$worst < 0.0} {
  report_checks -path_delay max -format full_clock_expanded
  incr misses
}
foreach index {0 1 2 3} {
  set path [lindex [find_timing_paths -to [get_pins u_partition_$index/rst_n] -path_delay max] 0]
  if {$path eq ""} {
    error "clock_gate: no timed path into u_partition_$index/rst_n"
  }
  set slack [get_property $path slack]
  puts [format "clock_gate: u_partition_%d/rst_n recovery %.3f ns" $index $slack]
  if {$slack < 0.0} {
    report_checks -to [get_pins u_partition_$index/rst_n] -path_delay max -format full_clock_expanded
    incr misses
  }
}
if {$misses} {
  error "clock_gate: $misses misses after the tree"
}
