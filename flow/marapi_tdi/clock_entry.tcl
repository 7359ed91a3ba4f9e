# marapi_tdi interface clocks after the tree

source $::env(PROJECT_ROOT)/scripts/clock_balance_eco.tcl
set block [ord::get_db_block]

# Register clock pins below a clock net, through the tree's buffers
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      # The tree builder's dummy loads drive nothing
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [branch_registers $output]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* $master]} {
      lappend found $iterm
    }
  }
  return $found
}

proc arrivals {iterms} {
  sta::worst_slack_cmd max
  set found {}
  foreach iterm $iterms {
    set arrival [balance_pin_arrival $iterm]
    if {$arrival ne ""} {
      lappend found $arrival
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc latest {values} {
  return [tcl::mathfunc::max {*}$values]
}

# Put delay cells in front of a clock pin until a statistic of some registers' arrivals
# comes within 60 ps below a target (ps), coarse cells first. A cell that overshoots the
# target is given the next finer kind.
proc delay_to {block pin_name registers statistic target} {
  set dbu [$block getDbUnitsPerMicron]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set clock_input [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set kinds {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_8}
  set kind 0
  set count 0
  while {$kind < [llength $kinds] && $count < 40 && [$statistic [arrivals $registers]] < $target - 60.0} {
    insert_buffer -buffer_cell [lindex $kinds $kind] -load_pins [get_pins $pin_name] -location $location \
      -buffer_name clock_entry_delay -net_name clock_entry_delay_net
    set delay_net [$clock_input getNet]
    $delay_net setSigType CLOCK
    set delay [[balance_driver $delay_net] getInst]
    incr count
    while {[$statistic [arrivals $registers]] > $target && $kind < [llength $kinds] - 1} {
      incr kind
      $delay swapMaster [[ord::get_db] findMaster [lindex $kinds $kind]]
    }
    if {[$statistic [arrivals $registers]] > $target} break
  }
  puts [format "clock_entry: %d cells in front of %s, %s of %d registers %.0f ps, target %.0f ps" \
    $count $pin_name $statistic [llength $registers] [$statistic [arrivals $registers]] $target]
}

# Top registers that send to or take from the partitions' data pins
proc interface_registers {block ports} {
  set names {}
  foreach partition [get_cells -filter "ref_name == tdi_partition" *] {
    foreach port $ports {
      set pin [get_pins [get_full_name $partition]/$port]
      if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -flat -startpoints_only]
      } else {
        set ends [get_fanout -from $pin -flat -endpoints_only]
      }
      foreach end $ends {
        if {![get_property $end is_port]} { lappend names [get_full_name [$end instance]] }
      }
    }
  }
  set iterms {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    lappend iterms [$inst findITerm CLK]
  }
  return $iterms
}

# Read each data port's latency, midway between its registers' earliest and latest
set port_latency [dict create]
set handle [open $::env(BALANCE_LATENCY)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\d+$} $line -> port early late]} {
    dict set port_latency $port [expr {($early + $late) / 2.0}]
  }
}
close $handle

# Find the interface registers
set interface [interface_registers $block [dict keys $port_latency]]

# Bring each clock gate's registers to the rest of the top's tree
# The tree builder builds a gated net as a tree of its own and does not balance it against
# the ungated registers: the drift unit's 59 registers came 0.8 ns early.
set tap_net [[[$block findInst clock_tap] findITerm X] getNet]
set ungated [branch_registers $tap_net]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set gated [branch_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $gated] > 0} {
    delay_to $block [$inst getName]/CLK $gated mean [mean [arrivals $ungated]]
  }
}

# Delay the top's branch until its interface registers meet the partitions' earliest
# The partition registers are clocked their port's latency after the partition pin, a
# whole partition tree after the tree builder's own branch reaches the top's registers.
sta::worst_slack_cmd max
set latest_pin 0.0
foreach index {0 1 2 3} {
  set latest_pin [expr {max($latest_pin, [balance_pin_arrival [[$block findInst u_partition_$index] findITerm clk]])}]
}
set least_latency [tcl::mathfunc::min {*}[dict values $port_latency]]
puts [format "clock_entry: latest partition pin %.0f ps, least port latency %.0f ps" $latest_pin $least_latency]
delay_to $block clock_tap/A $interface latest [expr {$latest_pin + $least_latency}]

# Match each interface register to its port's latency
source $::env(PROJECT_ROOT)/scripts/clock_balance_top.tcl
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Resize the new cells on their placed wires
# As in the partition, cells chosen with their own nets unwired left some registers 400 to
# 700 ps late once placed. The last pass only resizes.
set passes {2 3 4}
foreach pass $passes {
  set ::env(BALANCE_PASS) $pass
  set ::env(BALANCE_RESIZE_ONLY) [expr {$pass == [lindex $passes end]}]
  source $::env(PROJECT_ROOT)/scripts/clock_balance_top.tcl
  set_propagated_clock [all_clocks]
  detailed_placement
  estimate_parasitics -placement
}

