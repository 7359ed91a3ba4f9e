# Clock entry of a partition, timed three ways

set way $::env(ENTRY_WAY)
set instance $::env(ENTRY_INSTANCE)
set port $::env(ENTRY_PORT)
foreach lib $::env(ENTRY_LIBS) {
  read_liberty $lib
}

# Link and annotate the level or levels that this way reads
if {$way eq "alone"} {
  read_verilog $::env(ENTRY_PART_NETLIST)
  link_design tdi_partition
  read_spef $::env(ENTRY_PART_SPEF)
  set ::SIGNOFF_MODE func
  read_sdc constraints/tdi_partition.sdc
  set prefix ""
} else {
  if {$way eq "flat"} {
    read_verilog $::env(ENTRY_PART_NETLIST)
  }
  read_verilog $::env(ENTRY_TOP_NETLIST)
  link_design marapi_tdi
  read_spef $::env(ENTRY_TOP_SPEF)
  if {$way eq "flat"} {
    foreach cell [get_cells -filter "ref_name == tdi_partition" *] {
      read_spef -path [get_full_name $cell] $::env(ENTRY_PART_SPEF)
    }
  }
  set ::SIGNOFF_MODE func
  read_sdc constraints/marapi_tdi.sdc
  set prefix "$instance/"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Print the rising clock's arrival and slew at a pin, early and late
proc show {label pin} {
  if {[get_property $pin is_hierarchical]} {
    puts "entry: $label [get_full_name $pin] is a boundary pin in the flat netlist, timed at its loads"
    return
  }
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      puts "entry: $label [get_full_name $pin] has no clock arrival"
      exit 1
    }
    lappend values [expr {[$path arrival] * 1e12}]
  }
  set slew [expr {[get_property $pin slew_max_rise] * 1000.0}]
  puts [format "entry: %-22s %-48s arrival %5.0f/%5.0f ps, slew %3.0f ps" $label [get_full_name $pin] \
    [lindex $values 0] [lindex $values 1] $slew]
}

# Find the clock pin, its first buffer and one port register
if {$way eq "alone"} {
  set clock_pin [sta::find_pin clk]
  set data_pin [sta::find_pin $port]
} else {
  set clock_pin [get_pins $instance/clk]
  set data_pin [get_pins $instance/$port]
}
set driver ""
foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin]] {
  if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
if {$driver ne ""} {
  show "driver output" $driver
}
show "clock pin" $clock_pin

if {$way eq "view"} {
  # Add the insertion delay that the view states
  set cell [get_cells $instance]
  set text [read [open $::env(ENTRY_VIEW)]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp {values\("([-0-9.e]+)"\)} [string range $text $start end] -> value]} {
      puts "entry: no $kind in $::env(ENTRY_VIEW)"
      exit 1
    }
    lappend times [expr {$value * 1000.0}]
  }
  if {![regexp {pin\("?clk"?\)\s*\{[^\}]*?capacitance : ([0-9.e-]+);} $text -> pin_cap]} {
    puts "entry: no clk pin capacitance in $::env(ENTRY_VIEW)"
    exit 1
  }
  puts [format "entry: view insertion %.0f/%.0f ps, clk pin capacitance %s pF" {*}$times $pin_cap]
  exit 0
}

# Follow the clock net to its first buffer inside the partition
set first ""
set clock_net [expr {$way eq "alone" ? [get_nets clk] : [get_nets -of_objects [get_pins ${prefix}clkbuf_0_clk/A]]}]
foreach pin [get_pins -of_objects $clock_net] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
    lappend first $pin
  }
}
foreach pin $first {
  show "first buffer" $pin
}
set registers {}
foreach pin [get_fanout -from $data_pin -flat -endpoints_only] {
  set name [get_full_name [$pin instance]]
  if {[string match "$prefix*" $name]} {
    lappend registers [$pin instance]
  }
}
foreach pin [sta::all_registers -clock_pins] {
  set clock_pin_of([get_full_name [$pin instance]]) $pin
}
set names {}
foreach register $registers {
  lappend names [get_full_name $register]
}
foreach register [lsort -unique $names] {
  show "port register" $clock_pin_of($register)
}
exit 0
