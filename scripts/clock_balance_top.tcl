# Clock balancing of the top's interface, on the routed top database
#
# Sourced by the top's closure ECO (flow/marapi_tdi/eco.tcl, first round) with the routed
# extraction loaded, when BALANCE_INTERFACE is 1. BALANCE_LATENCY names a table that the
# partition's measurement writes (scripts/clock_balance_partition.tcl): for each data port,
# the late clock arrival of the partition's registers at that port, counted from its clock
# pin. The four partition clock pins are delayed to one arrival P, and each top register
# that talks to a partition port is delayed to P plus the mean latency of the ports it talks
# to. P is the least arrival that leaves no top register late.

source $::env(PROJECT_ROOT)/scripts/clock_balance_eco.tcl

# The partition's latency at each port, midway between its registers' earliest and latest
# It is a global, since the flow sources hook scripts inside a procedure.
array set ::latency {}
set file [open $::env(BALANCE_LATENCY)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\d+$} $line -> port early late]} {
    error "balance: unread line in $::env(BALANCE_LATENCY): $line"
  }
  set ::latency($port) [expr {($early + $late) / 2.0}]
}
close $file
if {[array size ::latency] == 0} { error "balance: no latency in $::env(BALANCE_LATENCY)" }
puts "balance: partition latency at [array size ::latency] ports"

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "balance: no instance $name" }
  return $inst
}

# The top registers on each side of every partition data port
proc interface_registers {block} {
  global latency
  set found [dict create]
  foreach partition [lsort [lmap cell [get_cells -filter "ref_name == tdi_partition" *] {get_full_name $cell}]] {
    foreach pin [get_pins $partition/*] {
      set port [string range [get_full_name $pin] [string length $partition/] end]
      if {[regexp {^(clk|rst_n|scan_|test_)} $port]} continue
      if {![info exists latency($port)]} continue
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -flat -startpoints_only]
      } else {
        set ends [get_fanout -from $pin -flat -endpoints_only]
      }
      foreach end $ends {
        if {[get_property $end is_port]} continue
        set inst [find_inst $block [get_full_name [$end instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        dict lappend found [$inst getName] $port
      }
    }
  }
  return $found
}

proc report_interface {block registers label} {
  global latency
  sta::worst_slack_cmd max
  set pins {}
  foreach index {0 1 2 3} {
    lappend pins [balance_pin_arrival [[find_inst $block u_partition_$index] findITerm clk]]
  }
  set worst 0.0
  set late {}
  dict for {name ports} $registers {
    set arrival [balance_pin_arrival [[$block findInst $name] findITerm CLK]]
    lappend late $arrival
  }
  set late [lsort -real $late]
  puts [format "balance: %s: partition clock pins %s ps; %d top interface registers %.0f..%.0f ps" $label \
    [join [lmap value $pins {format %.0f $value}] ", "] [dict size $registers] [lindex $late 0] [lindex $late end]]
  return $pins
}

set registers [interface_registers $block]
set pins [report_interface $block $registers "routed, before balancing"]

# The common partition clock arrival: no earlier than the latest pin, and late enough that
# every top register can be delayed to its target. A second pass (BALANCE_PASS = 2, on the
# ECO's own extraction) keeps the first pass's, which it reads from the results folder.
set common [tcl::mathfunc::max {*}$pins]
set offset [dict create]
dict for {name ports} $registers {
  set mean 0.0
  foreach port $ports { set mean [expr {$mean + $::latency($port)}] }
  set mean [expr {$mean / [llength $ports]}]
  dict set offset $name $mean
  set arrival [balance_pin_arrival [[$block findInst $name] findITerm CLK]]
  set common [expr {max($common, $arrival - $mean)}]
}
set common_file $::env(RESULTS_DIR)/balance_common.txt
if {[balance_setting BALANCE_PASS 1] == 1} {
  set file [open $common_file w]
  puts $file $common
  close $file
} else {
  set file [open $common_file]
  set common [string trim [read $file]]
  close $file
  if {![string is double -strict $common]} { error "balance: no arrival in $common_file" }
}
puts [format "balance: partition clock pins to %.0f ps (pass %d)" $common [balance_setting BALANCE_PASS 1]]

set targets {}
foreach index {0 1 2 3} {
  lappend targets [list [[find_inst $block u_partition_$index] findITerm clk] $common]
}
dict for {name ports} $registers {
  lappend targets [list [[$block findInst $name] findITerm CLK] [expr {$common + [dict get $offset $name]}]]
}
balance_clock_pins $block $targets balance_clock_
report_interface $block $registers "balanced, new nets without wire"
