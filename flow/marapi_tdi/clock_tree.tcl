# marapi_tdi clock distribution

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set clock_x [expr {$port_x / double($dbu)}]

# Find the partitions' clock pins, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdi_partition"} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend partitions [list [expr {$x / double($dbu)}] $inst]
  }
}
set partitions [lsort -real -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "clock_tree: expected 4 partitions, found [llength $partitions]"
}
set partition_y [expr {[[[lindex $partitions 0 1] getBBox] yMin] / double($dbu)}]

# Keep the top's own sinks of clk for its branch
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "tdi_partition"} {
    lappend sinks $iterm
  }
}

# Add one distribution buffer at a point in um, and return the net that it drives
proc clock_buffer {block name x y input_net} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Build an H-tree along the strip, one row below the partitions' keep-out band
# Every partition pin is reached through the same four sg13g2_buf_16 and three wires of
# the same length (half the pitch of the partition pins), so the pins are clocked alike.
set trunk_y [expr {$partition_y - 6.0 - 3.78}]
set root_net [clock_buffer $block clock_root $clock_x $trunk_y $clock_net]
foreach side {west east} pair {{0 1} {2 3}} {
  set first_x [lindex $partitions [lindex $pair 0] 0]
  set second_x [lindex $partitions [lindex $pair 1] 0]
  set middle_x [expr {($first_x + $second_x) / 2.0}]
  set repeater_x [expr {($clock_x + $middle_x) / 2.0}]
  set repeater_net [clock_buffer $block clock_${side}_repeater $repeater_x $trunk_y $root_net]
  set middle_net [clock_buffer $block clock_${side}_middle $middle_x $trunk_y $repeater_net]
  foreach index $pair {
    lassign [lindex $partitions $index] x inst
    set pin_net [clock_buffer $block clock_partition_$index $x $trunk_y $middle_net]
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect $pin_net
    puts [format "clock_tree: %s clk from clock_partition_%d at %.2f %.2f, through %s" \
      [$inst getName] $index $x $trunk_y $side]
  }
}

# Hang the top's registers and clock gate on a branch of their own
set tap_net [clock_buffer $block clock_tap $clock_x $trunk_y $root_net]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
puts "clock_tree: [llength $sinks] top sinks of clk on [$tap_net getName]"

# Let the tree builder build only the branches below the distribution
# A net behind a clock gate gets a tree only when it is listed, and met_clk keeps its own.
set tree_nets [list [$tap_net getName] [[[$block findBTerm met_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets $tree_nets]
puts "clock_tree: the tree builder takes $tree_nets"
