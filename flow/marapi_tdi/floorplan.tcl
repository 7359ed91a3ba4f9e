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
set channel 40.32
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

# Place the ports on the south edge
# The framer's output comes first, at the west beside the output merger. Each pair of
# ingress lanes lies under the partition that owns it, with the chains of that partition
# after it. The ingress controls and the clock are at the middle, the metrology port at
# the east end beside the drift unit and packet parser.
set pitch 4.80
set group_gap 19.2
proc lane_ports {lane} {
  set names {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend names "in_data\[[expr {12 * $lane + $bit}]\]"
  }
  return $names
}
proc chain_ports {partition} {
  set names {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $partition + $bit}]
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set x [snap [expr {[lindex $spans 0 0] + $group_gap}] 0.0 $site_width]
set x [place_south_row [concat [ports_matching out_*] [ports_matching sts_*]] $x $pitch]
foreach partition {0 1 2 3} {
  lassign [lindex $spans $partition] west east
  set names [concat [lane_ports [expr {2 * $partition}]] [lane_ports [expr {2 * $partition + 1}]] \
    [chain_ports $partition]]
  if {$partition == 0} {
    set start [expr {$x + $group_gap}]
  } elseif {$partition == 2} {
    set start [expr {$middle_end + $group_gap}]
  } else {
    set start [expr {($west + $east - [row_width $names $pitch]) / 2.0}]
  }
  set x [place_south_row $names [snap $start 0.0 $site_width] $pitch]
  if {$partition == 1} {
    set middle [snap [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}] 0.0 $site_width]
    set controls [list in_valid in_sol]
    set x [place_south_row $controls [snap [expr {$middle - [row_width $controls $pitch]}] 0.0 $site_width] $pitch]
    set x [place_south_row [list clk rst_n test_mode scan_en] $x $pitch]
    set middle_end [place_south_row [chain_ports 4] [expr {$x + $group_gap}] $pitch]
  }
}
set metrology [concat [list met_clk met_rst_n met_valid met_ready] [ports_matching met_data*]]
place_south_row $metrology [snap [expr {$core_x2 - $group_gap - [row_width $metrology $pitch]}] 0.0 $site_width] $pitch

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on the south edge"
  }
}
