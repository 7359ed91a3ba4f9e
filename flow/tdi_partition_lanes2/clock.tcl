# tdi_partition_lanes2 after the clock tree

source $::env(PROJECT_ROOT)/scripts/clock_balance_eco.tcl
set block [ord::get_db_block]

# Read the constraints again with the tree built, so that the port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
estimate_parasitics -placement

# Find the branch buffers by the names that the entry gave them
set root_net NULL
set branch_net NULL
set branch_input NULL
foreach inst [$block getInsts] {
  if {[string match clock_core* [$inst getName]]} {
    set root_net [[$inst findITerm X] getNet]
  } elseif {[string match clock_ports* [$inst getName]]} {
    set branch_net [[$inst findITerm X] getNet]
    set branch_input [$inst getName]/A
  }
}
if {$root_net eq "NULL" || $branch_net eq "NULL"} {
  error "clock_tree: no core or port branch buffer"
}

# Split the registers by branch
set port_registers [branch_registers $branch_net]
set core_registers {}
foreach iterm [branch_registers $root_net] {
  if {[lsearch -exact $port_registers $iterm] < 0} {
    lappend core_registers $iterm
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

proc report_branches {label core_registers port_registers gates} {
  set core [arrivals $core_registers]
  set ports [arrivals $port_registers]
  puts [format "clock_tree: %s: core %d registers %.0f..%.0f ps, mean %.0f ps; ports %d registers %.0f..%.0f ps, mean %.0f ps" \
    $label [llength $core] [tcl::mathfunc::min {*}$core] [latest $core] [mean $core] \
    [llength $ports] [tcl::mathfunc::min {*}$ports] [latest $ports] [mean $ports]]
  foreach gate $gates {
    set gated [arrivals [branch_registers [[$gate findITerm GCLK] getNet]]]
    if {[llength $gated]} {
      puts [format "clock_tree: %s: %s gates %d registers %.0f..%.0f ps, mean %.0f ps" \
        $label [$gate getName] [llength $gated] [tcl::mathfunc::min {*}$gated] [latest $gated] [mean $gated]]
    }
  }
}
report_branches "after the tree" $core_registers $port_registers $gates

# Take delay cells out of the chain in front of a pin, or make them finer, while its
# registers' mean lies more than 40 ps over the target
proc trim_to {block pin_name registers target} {
  set kinds {sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set input [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set count 0
  while {[mean [arrivals $registers]] > $target + 40.0 && $count < 20} {
    set driver [[balance_driver [$input getNet]] getInst]
    if {![string match clock_entry_delay* [$driver getName]]} break
    set kind [lsearch -exact $kinds [[$driver getMaster] getName]]
    if {$kind > 0} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $kinds [expr {$kind - 1}]]]
    } else {
      balance_remove $driver
    }
    estimate_parasitics -placement
    incr count
  }
  puts [format "clock_tree: %d cells trimmed in front of %s, mean %.0f ps, target %.0f ps" \
    $count $pin_name [mean [arrivals $registers]] $target]
}

# Bring the port registers to the branch's latest arrival
# The top's interface registers are matched to this branch, so its spread adds to the
# interface skew. Each group of registers on one leaf gets a delay cell. The cell that
# drives the registers is a buffer, because a delay cell driving seven registers gave them
# 183 ps of clock slew at the typical corner, over the 150 ps limit. Pins early by 20 ps
# or more get a cell (the default of 40 left the branch spread over 91 ps).
set ::env(BALANCE_LADDER) {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set ::env(BALANCE_MIN_PS) 20
set latest_port [latest [arrivals $port_registers]]
set targets [lmap iterm $port_registers {list $iterm $latest_port}]
balance_clock_pins $block $targets balance_clock_
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_branches "port registers balanced" $core_registers $port_registers $gates

# Correct the cells on their legal places, before the branch is moved
# Cells added at one spot move apart in legalization, and their new wires make them
# later than chosen. Two more balancing passes follow, each legalized, and a last one
# that only resizes, as in the released clock entry.
foreach resize_only {0 0 1} {
  set ::env(BALANCE_RESIZE_ONLY) $resize_only
  balance_clock_pins $block $targets balance_clock_
  set_propagated_clock [all_clocks]
  detailed_placement
  estimate_parasitics -placement
}
report_branches "port leaves corrected" $core_registers $port_registers $gates

# Bring the port branch to the mean arrival of the other registers, gated ones too
# The port budgets count from the mean arrival, and the top's interface registers are
# matched to the port branch's own mean. delay_to stops within 60 ps below its target, so
# it is given the target plus 30 ps; delay cells that then overshoot by more than 40 ps
# are made finer or taken out.
set other_registers $core_registers
foreach gate $gates {
  set other_registers [concat $other_registers [branch_registers [[$gate findITerm GCLK] getNet]]]
}
set target [mean [arrivals $other_registers]]
puts [format "clock_tree: mean arrival of the %d other registers %.0f ps" [llength $other_registers] $target]
set mean_before [mean [arrivals $port_registers]]
delay_to $block $branch_input $port_registers mean [expr {$target + 30.0}]
detailed_placement
estimate_parasitics -placement
trim_to $block $branch_input $port_registers $target
detailed_placement
estimate_parasitics -placement

# Resize the leaf cells once more against the targets moved with the branch
set shift [expr {[mean [arrivals $port_registers]] - $mean_before}]
set targets [lmap iterm $port_registers {list $iterm [expr {$latest_port + $shift}]}]
set ::env(BALANCE_RESIZE_ONLY) 1
balance_clock_pins $block $targets balance_clock_
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_branches "branches set" $core_registers $port_registers $gates

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
global_connect

# Report the slack that routing starts from
estimate_parasitics -placement
report_branches "after repair" $core_registers $port_registers $gates
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
