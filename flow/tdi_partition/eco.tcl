# tdi_partition closure ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

source $::env(BLOCK_DIR)/eco_timing.tcl

# Put a new buffer between a net's driver and the given loads
proc buffer_loads {block net iterms bterms name location {master sg13g2_buf_2}} {
  while {[$block findInst eco_buffer_$name] ne "NULL" || [$block findNet eco_net_$name] ne "NULL"} {
    append name _1
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_buffer_$name]
  set load_net [odb::dbNet_create $block eco_net_$name]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $load_net
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $load_net
}

proc find_iterm {block pin_name} {
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin_name"
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

# Mend the slew and capacitance misses that repair_design leaves
# An SRAM output gets a buffer beside its pin. A cell is given the next drive strength.
proc mend_electrical {block report} {
  set drivers [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
      set net [[find_iterm $block $pin_name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] $iterm
        }
      }
    }
  }
  close $file
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set net [$driver getNet]
    if {[$master isBlock]} {
      set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
      if {[llength $loads] == 1 && [string match eco_buffer_* [[[lindex $loads 0] getInst] getName]]} {
        continue
      }
      set location [lrange [$driver getAvgXY] 1 2]
      buffer_loads $block $net $loads [$net getBTerms] [$net getId] $location
      puts "eco: buffered $name/[[$driver getMTerm] getName]"
      continue
    }

    set bigger NULL
    if {[regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
      set bigger [[ord::get_db] findMaster ${family}_[expr {$drive * 2}]]
    }
    if {$bigger ne "NULL" && [lsearch -glob $::env(DONT_USE_CELLS) [$bigger getName]] < 0} {
      $inst swapMaster $bigger
      puts "eco: resized $name to [$bigger getName]"
    } else {
      set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
      buffer_loads $block $net $loads [$net getBTerms] [$net getId] [$inst getLocation]
      puts "eco: buffered $name/[[$driver getMTerm] getName]"
    }
  }
}

# Time on the parasitics extracted from the routed database
# Extraction in this session would rewrite the routed wires, which the router then rejects.
read_corners routed
report_eco routed

set masters [cell_masters $block]
set pins_before [net_pins $block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Balance the port registers' clock on the routed extraction (trial, see the script)
if {[info exists ::env(BALANCE_PORTS)] && $::env(BALANCE_PORTS) eq "1"} {
  source $::env(PROJECT_ROOT)/scripts/clock_balance_partition.tcl
  report_eco balance
}

# Buffer the scan outputs
# The chains are stitched after the flow's port buffering, so each last scan flop
# drives its port and its functional loads directly.
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set location [lrange [$bterm getFirstPinLocation] 1 2]
  buffer_loads $block [$bterm getNet] {} [list $bterm] [string map {[ _ ] {}} $name] $location
}
report_eco scan_out

# Give each stray register its own leaf buffer
# The tree builder leaves a few registers on a branch net, clocked straight from a branch
# buffer 300 to 550 um away, which is already the largest size. Such a pin's slew read 172 and
# 250 ps at the typical corner (u_row_writer.beat_count[7], u_accumulator.result[16]). A leaf
# buffer beside each gives the slew of the other leaves and their depth. Clock gates are left
# on their nets, since a buffer there would delay the whole gated branch.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 300000} {
      continue
    }
    set clock_net [buffer_loads $block $net [list $iterm] {} clock_[$inst getId] \
      [$inst getLocation] sg13g2_buf_16]
    $clock_net setSigType CLOCK
    puts "eco: leaf buffer for [$inst getName]/CLK"
  }
}
set_propagated_clock [all_clocks]
report_eco clock

# Hold the SRAM outputs to the typical corner's capacitance limit
# The flow times only slow and fast, and the SRAM views allow more there.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells *u_macro] -filter "direction == output"]
report_eco sram

# Repair slew and capacitance by sizing
# repair_design would also buffer the antenna diodes' fanout, which sign-off does not count.
# Its small fanout buffers read far worse once routed, so the drivers are sized up instead.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells sg13g2_buf_1]
for {set round 1} {$round <= 2} {incr round} {
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/eco_electrical_$round.rpt
  mend_electrical $block $::env(REPORTS_DIR)/eco_electrical_$round.rpt
}
report_eco design

# Repair setup with the margin that routing takes, sizing first, then hold
# Routed setup has read up to 0.3 ns worse than the placement estimate of the new nets.
repair_timing -setup -setup_margin 0.3 -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100
report_eco sizing
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -repair_tns 100
report_eco setup
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_eco hold
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_hold.rpt
mend_electrical $block $::env(REPORTS_DIR)/eco_electrical_hold.rpt
report_eco mended

legalize_changed $block $masters
report_eco placed

reroute_changed $block $pins_before eco

# Write the routed database before fill
# The sizing pass after extraction fills it.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_route.odb
