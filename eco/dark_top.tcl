# marapi_tdi with the dark-level ECO's partition: timing check and driver sizing
# The top's routed database is the frozen one, with the frozen top's extraction. Only the
# partition's views change. This session times the top with the ECO partition's views at
# both corners. Setup and hold misses stop the stage, since no change for them has been
# written. Slew and capacitance misses on the top's own drivers are mended by giving each
# such driver the next drive strength: the ECO partition's new input buffers load
# cfg_data[11:4], which had no load in the frozen views. The sized cells are legalized with
# every other cell locked, their nets are routed again, and the fill is placed again. A
# rerouted net can push a neighbour over its limit, so the rule runs a second round on the
# first one's extraction.
# DARK_TOP_PARASITICS names the extraction to time on (frozen, or dark for the sized
# database) and DARK_TOP_RESULT the database to write; with DARK_TOP_RESULT empty the
# session only checks.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DARK_TOP_SOURCE) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(TDI_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stage dark_top_$::env(DARK_TOP_PARASITICS)

# The database is the frozen top's, built again from its DEF on the ECO'd partition's
# abstract by eco/dark_top_rebase.tcl, so it holds one tdi_partition master: the ECO's, whose
# obstructions reach 0.96 um nearer the west edge than the frozen one's.
set partition_masters {}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster tdi_partition] ne "NULL"} {
    lappend partition_masters [$lib getName]
  }
}
if {[llength $partition_masters] != 1} {
  error "eco: the top's database holds [llength $partition_masters] tdi_partition masters ($partition_masters)"
}
set result [expr {[info exists ::env(DARK_TOP_RESULT)] ? $::env(DARK_TOP_RESULT) : ""}]

source $::env(PROJECT_ROOT)/flow/tdi_partition/eco_timing.tcl
read_corners $::env(DARK_TOP_PARASITICS)
report_eco $stage

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/eco_${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_${stage}_hold.rpt

# The partition pins that the change gave logic: cfg_data[11:4] reach new port registers
# inside each partition, and are timed here for the first time.
set cfg_pins [get_pins -of_objects [get_cells -filter "ref_name == tdi_partition"] -filter "name =~ cfg_data*"]
report_checks -path_delay max -through $cfg_pins -group_path_count 4 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_${stage}_cfg_setup.rpt
report_checks -path_delay min -through $cfg_pins -group_path_count 4 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/eco_${stage}_cfg_hold.rpt

proc top_misses {} {
  return [list [sta::worst_slack -corner slow -max] \
    [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The driving cell of each pin that the electrical report lists: the pin itself for an
# output, the driver of its net for an input
proc listed_drivers {block report} {
  set drivers [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name in $report"
    }
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  close $channel
  return $drivers
}

lassign [top_misses] setup hold slew capacitance
if {$setup < 0 || $hold < 0} {
  error [format "eco: the top misses timing with the ECO partition (setup %.3f ns, hold %.3f ns)" $setup $hold]
}
# Size the drivers that miss, route their nets again and fill again (the session's globals)
proc size_top {} {
  global block stage result slew capacitance setup hold
  # Size the listed drivers, at most three steps, taking the same cell family's next drive
  # strength that the flow may use
  remove_fillers
  set masters [cell_masters $block]
  set pins_before [net_pins $block]
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set resized 0
  for {set step 1} {$step <= 3 && ($slew > 0 || $capacitance > 0)} {incr step} {
    set report $::env(REPORTS_DIR)/eco_${stage}_electrical_$step.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set sized 0
    dict for {name inst} [listed_drivers $block $report] {
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> family drive]} {
        error "eco: the top's driver $name ($master) has no larger size"
      }
      set larger ""
      foreach candidate {2 4 8 16} {
        set cell [[ord::get_db] findMaster ${family}_$candidate]
        if {$candidate > $drive && $cell ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) [$cell getName]] < 0} {
          set larger $cell
          break
        }
      }
      if {$larger eq ""} {
        error "eco: the top's driver $name ($master) has no larger size"
      }
      $inst swapMaster $larger
      puts "eco: top driver $name sized from $master to [$larger getName]"
      incr sized
    }
    incr resized $sized
    lassign [top_misses] setup hold slew capacitance
  }
  report_eco ${stage}_sized
  if {$slew > 0 || $capacitance > 0} {
    error "eco: the top still misses after three sizing steps ($slew slew and $capacitance capacitance misses)"
  }
  puts "eco: $resized top drivers sized"

  # Legalize the sized cells with all others locked, route their nets again, and fill again
  legalize_changed $block $masters
  reroute_changed $block $pins_before $stage
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/$result
}

if {$slew == 0 && $capacitance == 0} {
  puts [format "eco: the top meets timing with the ECO partition (setup %.3f ns, hold %.3f ns)" $setup $hold]
  if {$result ne ""} {
    orfs_write_db $::env(RESULTS_DIR)/$result
  }
} elseif {$result eq ""} {
  error [format "eco: the top misses with the ECO partition (%d slew and %d capacitance misses)" $slew $capacitance]
} else {
  size_top
}
