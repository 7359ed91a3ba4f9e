# marapi_tdi floorplan

source $::env(FLOW_DIR)/common/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Place the partitions in column order along the north
set partitions {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_partition_$index]
  if {$inst eq "NULL"} {
    error "floorplan: u_partition_$index not found"
  }
  lappend partitions $inst
}
set channel $::env(PARTITION_CHANNEL)
set width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set row_length [expr {4 * $width + 3 * $channel}]
set x [snap [expr {$core_x1 + ($core_x2 - $core_x1 - $row_length) / 2.0}] 0.0 $site_width]
set y [expr {$core_y1 + floor(($core_y2 - $height - $core_y1) / $row_height) * $row_height}]
set spans {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f" [$inst getName] $x $y]
  lappend spans [list $x [expr {$x + $width}]]
  set x [snap [expr {$x + $width + $channel}] 0.0 $site_width]
}

# Keep the top logic in the strip below the partitions
# Block the channels and margins around the partitions and a band along their port edges.
# The partitions themselves stay out of the blockages, so that their area counts once.
set halo 6.0
set top [expr {$y + $height}]
keep_out $core_x1 [expr {$y - $halo}] $core_x2 $y
set west $core_x1
foreach span $spans {
  keep_out $west $y [lindex $span 0] $core_y2
  set west [lindex $span 1]
}
keep_out $west $y $core_x2 $core_y2
if {$top < $core_y2} {
  keep_out $core_x1 $top $core_x2 $core_y2
}
set strip [expr {$y - $halo - $core_y1}]
puts [format "floorplan: top strip %.1f um high" $strip]

# Place the ports on the south edge from the pin-order file
# The order is written by pin_order.tcl from the outlines. Check that it is current, so the
# hand-off and the layout carry the same order.
set order_file $::env(PIN_ORDER)
set fresh [file join [file dirname $order_file] .pins_south.check]
exec tclsh [file join $::env(BLOCK_DIR) pin_order.tcl] $fresh
set handle [open $fresh]
set expected [read $handle]
close $handle
file delete $fresh
set handle [open $order_file]
set order [read $handle]
close $handle
if {$order ne $expected} {
  error "floorplan: $order_file is not what pin_order.tcl writes now; rerun it"
}
set placed 0
foreach line [split $order "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name x layer
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: port $name of the pin order is not in the netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.30 1.00} -force_to_die_boundary
  foreach pin [[$block findBTerm $name] getBPins] {
    $pin setPlacementStatus FIRM
  }
  incr placed
}
puts "floorplan: $placed ports placed from $order_file"

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the south edge"
  }
}
