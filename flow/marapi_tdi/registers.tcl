# marapi_tdi pin registers

source $::env(FLOW_DIR)/common/floorplan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y1 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Sort the ingress pin registers by lane
set lane_registers [dict create]
foreach inst [cells_of u_lane_distributor.lane] {
  if {[regexp {^u_lane_distributor\.lane\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict lappend lane_registers [expr {$bit / 12}] $inst
  }
}

# Place the registers under their pins
# Each lane's twelve registers stand in a block of three columns and four rows below its
# pins, a site of padding apart, fixed before global placement. This runs after the macro placer, which refuses
# fixed standard cells.
proc place_registers {insts x0 y0 columns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column_pitch 17.76
  set row_height 3.78
  set index 0
  foreach inst $insts {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [snap [expr {$x0 + $column * $column_pitch}] 0.0 0.48]
    set y [expr {$y0 + $row * $row_height}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
}
proc by_bit {insts} {
  set sorted {}
  foreach inst $insts {
    regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> bit
    lappend sorted [list $bit $inst]
  }
  set result {}
  foreach entry [lsort -integer -index 0 $sorted] {
    lappend result [lindex $entry 1]
  }
  return $result
}
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $lane_registers $lane]} {
    error "floorplan: no pin registers of lane $lane"
  }
  set first [port_x "in_data\[[expr {12 * $lane}]\]"]
  place_registers [by_bit [dict get $lane_registers $lane]] [expr {$first + 0.24}] $core_y1 3
}
set controls [cells_of {u_lane_distributor.pin_valid u_lane_distributor.pin_sol}]
place_registers $controls [expr {[port_x in_valid] - 8.4}] $core_y1 1
puts "floorplan: ingress pin registers placed under their pins"

# Place the output and status registers under the framer's pins
# They anchor the output merger and the status port at the west end, beside partition 0.
proc register_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: register $name not found"
  }
  return $inst
}
set outputs [list [register_of {u_output_merger.u_out_station.out_valid$_DFFE_PN0P_}] \
  [register_of {u_output_merger.u_out_station.out_data\[35\]$_DFFE_PN0P_}]]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend outputs [register_of "u_output_merger.u_out_station.out_data\\\[$bit\\\]\$_DFFE_PN0P_"]
}
place_registers $outputs [port_x out_valid] $core_y1 9
set status [list [register_of {u_status_port.sts_overflow$_DFF_PN0_}] \
  [register_of {u_status_port.sts_clamped$_DFF_PN0_}] [register_of {u_status_port.sts_line_cut$_DFF_PN0_}]]
place_registers $status [expr {[port_x sts_overflow] - 8.4}] $core_y1 1

# Place the metrology pin registers under the met_ pins
# They anchor the metrology receiver, packet parser and drift unit at the east end.
set metrology [cells_of {u_met_receiver.pin_valid u_met_receiver.pin_data}]
place_registers $metrology [port_x met_valid] $core_y1 8
puts "floorplan: output, status and metrology pin registers placed under their pins"
