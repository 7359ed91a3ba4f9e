# marapi_tdi closure ECO, one round
# A round reads a routed database before fill, times it on parasitics extracted as sign-off
# extracts each corner, sizes up the drivers of the capacitance and slew misses, and
# reroutes the nets whose pins changed. A rerouted net can push a neighbour over its limit,
# so the stage runs a second round on the first one's extraction, and the last round fills.
# ECO_SOURCE and ECO_RESULT name the databases, ECO_PARASITICS the extraction, and
# ECO_FILL = 1 places the fill cells.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 5_route.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The partition's ECO procedures serve here too: extraction figures, the record of each
# net's pins, legalizing the changed cells and rerouting their nets
source $::env(PROJECT_ROOT)/flow/tdi_partition/eco_timing.tcl

# Time on the parasitics extracted from the source database
# Extraction in this session would rewrite the routed wires, which the router then rejects.
read_corners $::env(ECO_PARASITICS)
report_eco $::env(ECO_PARASITICS)

# Give the driver of each pin over its capacitance or slew limit the next drive strength
# Sign-off's slow extraction reads a few percent more load than the flow's estimate, which
# left registers that drive the long nets to the partitions up to 8 fF over their limit.
proc size_up_drivers {block report} {
  set drivers [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name in $report"
    }
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  close $file
  set count 0
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
      puts "eco: no larger size for $name ([$master getName])"
      continue
    }
    set bigger [[ord::get_db] findMaster ${family}_[expr {$drive * 2}]]
    if {$bigger eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$bigger getName]] >= 0} {
      puts "eco: no larger size for $name ([$master getName])"
      continue
    }
    $inst swapMaster $bigger
    puts "eco: resized $name to [$bigger getName]"
    incr count
  }
  return $count
}

set masters [cell_masters $block]
set pins_before [net_pins $block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Balance the interface clocks on the routed extraction, then mend hold (trial, see the script)
set balanced 0
# The first round places the cells, the second resizes them on the first one's extraction.
if {[info exists ::env(BALANCE_INTERFACE)] && $::env(BALANCE_INTERFACE) eq "1"} {
  set ::env(BALANCE_PASS) [expr {$::env(ECO_PARASITICS) eq "routed" ? 1 : 2}]
  source $::env(PROJECT_ROOT)/scripts/clock_balance_top.tcl
  set_propagated_clock [all_clocks]
  report_eco balance
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use [get_lib_cells sg13g2_buf_1]
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
  report_eco balance_hold
  set balanced 1
}

set resized 0
for {set step 1} {$step <= 3} {incr step} {
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/eco_electrical_$::env(ECO_PARASITICS)_$step.rpt
  set count [size_up_drivers $block $::env(REPORTS_DIR)/eco_electrical_$::env(ECO_PARASITICS)_$step.rpt]
  if {$count == 0} {
    break
  }
  incr resized $count
}
report_eco sized

if {$resized > 0 || $balanced} {
  legalize_changed $block $masters
  report_eco placed
  reroute_changed $block $pins_before $::env(ECO_PARASITICS)
} else {
  global_route -end_incremental
  puts "eco: nothing to size"
}

# Fill and connect the supplies in the last round
if {$::env(ECO_FILL)} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
report_design_area

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT)
