# marapi_tdi last closure round
# On the extraction of the interface clock balancing (eco_balance.tcl), this round gives
# every driver loaded to more than 97% of its capacitance limit the next drive strength,
# reroutes the nets of the cells that changed and places the fill. After the closure ECO's
# second round its extraction read a buffer on a net to the partitions at 620 fF against its
# 600 fF limit, a load that the round's own reroute had left there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source $::env(BLOCK_DIR)/eco_timing.tcl

# Time on the balancing's extraction
read_corners balance2
report_eco last

remove_fillers
set masters [cell_masters $block]
set pins_before [net_pins $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The pin nearest its capacitance limit, from the report of the worst pin
proc nearest_capacitance {report} {
  report_check_types -max_capacitance > $report
  set file [open $report]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> inst_name pin limit load slack]} {
      return [list $inst_name $pin $limit $load]
    }
  }
  error "eco: no pin in the capacitance report $report"
}

# Size up the drivers over 97% of their limit, worst first
set ratio 0.97
set sized 0
for {set step 1} {$step <= 20} {incr step} {
  lassign [nearest_capacitance $::env(REPORTS_DIR)/eco_last_capacitance_$step.rpt] inst_name pin limit load
  puts [format "eco: %s/%s %.1f of %.1f" $inst_name $pin $load $limit]
  if {$load <= $ratio * $limit} break
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set master [$inst getMaster]
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
    error "eco: no larger size for $inst_name ([$master getName])"
  }
  set bigger [[ord::get_db] findMaster ${family}_[expr {$drive * 2}]]
  if {$bigger eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) [$bigger getName]] >= 0} {
    error "eco: no larger size for $inst_name ([$master getName])"
  }
  $inst swapMaster $bigger
  puts "eco: resized $inst_name to [$bigger getName]"
  incr sized
}
puts "eco: $sized drivers over [expr {int($ratio * 100)}]% of their capacitance limit sized up"
report_eco sized

legalize_changed $block $masters
report_eco placed
reroute_changed $block $pins_before last

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
