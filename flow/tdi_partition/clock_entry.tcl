# tdi_partition clock entry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drive the clock port's wire from a root buffer beside the pin
# The port's wire to the tree's first buffers is about 1 mm long (234 fF extracted). Driven
# from outside by the port's driving cell, it made the partition about 270 ps later in the
# top than timed alone. A buffer in the first row above the pin leaves the top one small load.
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found pin_x pin_y
set root_x [expr {$pin_x / double($dbu)}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set first_load [lindex [[$port getNet] getITerms] 0]
set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list $root_x $root_y] \
  -buffer_name clock_root -net_name clock_root_net
set root_net [$first_load getNet]
$root_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root [$iterm getInst]
  }
}
puts [format "clock_entry: %s (sg13g2_buf_16) at %.2f %.2f drives %d loads of clk" \
  [$root getName] $root_x $root_y [llength $loads]]

# Bring the port registers to the latest one's clock
# The top matches each of its interface registers to one port's latency, so every
# register behind one port must be clocked alike (res_ready alone reaches 245 of them).
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/scripts/clock_balance_partition.tcl
detailed_placement
estimate_parasitics -placement

# Resize the new cells on their placed wires
# They were chosen with their own nets unwired. Placed, a delay cell that clocks eight
# registers read up to 400 ps later than chosen, so further passes resize them on the
# estimate. The last adds and takes out no cell, so every net that it times has its wires.
set passes {2 3 4 5}
foreach pass $passes {
  set ::env(BALANCE_PASS) $pass
  set ::env(BALANCE_RESIZE_ONLY) [expr {$pass == [lindex $passes end]}]
  source $::env(PROJECT_ROOT)/scripts/clock_balance_partition.tcl
  detailed_placement
  estimate_parasitics -placement
}
report_port_registers $block "after the tree, balanced and legalized"
