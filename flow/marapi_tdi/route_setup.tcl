# marapi_tdi before global routing: scan output buffers, then the antenna diodes

# Buffer the top's scan outputs
# The top's chains are stitched after the flow's port buffering, so each last scan flop
# drives its port and its functional loads directly. A buffer beside each such port gives it
# a driver of its own, as every other output has. The partitions' scan outputs keep the
# port buffers that the flow gave them.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_out*} $name]} continue
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - 10000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 10000))}]
  set tag [string map {[ _ ] {}} $name]
  # The port keeps its net, whose name is the port's, and the driver and the other loads
  # move to a new one; a port on a renamed net reads as a loop in the written netlist.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_port_buffer_$tag]
  set inner_net [odb::dbNet_create $block scan_port_net_$tag]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "route_setup: buffer for $name"
}

source $::env(BLOCK_DIR)/antenna.tcl
