# tdi_partition closure ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

source $::env(BLOCK_DIR)/eco_timing.tcl

# Record each net's pins and where their cells stand
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Put a new buffer between a net's driver and the given loads
proc buffer_loads {block net iterms bterms name location} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_buffer_$name]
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
      set location [lrange [$driver getAvgXY] 1 2]
      buffer_loads $block $net $loads [$net getBTerms] [$net getId] $location
      puts "eco: buffered $name/[[$driver getMTerm] getName]"
      continue
    }

    set bigger NULL
    if {[regexp {^(.*)_(\d+)$} [$master getName] -> family drive]} {
      set bigger [[ord::get_db] findMaster ${family}_[expr {$drive * 2}]]
    }
    if {$bigger ne "NULL"} {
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

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental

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

# Repair slew, capacitance and fanout with margin
repair_design -slew_margin 20 -cap_margin 20
report_eco design

# Repair setup, then hold, at both corners
repair_timing -setup -setup_margin 0.15 -repair_tns 100
report_eco setup
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
report_eco hold
mend_electrical $block $::env(REPORTS_DIR)/eco_hold.electrical.rpt
report_eco mended

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells held, [expr {[llength [$block getInsts]] - [dict size $masters]}] added"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
report_eco placed

# Remove the wires of every net whose pins changed or moved
set touched 0
set pins_after [net_pins $block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "eco: wires removed from $touched nets"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route, then repair antennas and route again
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

# Write the routed database
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
