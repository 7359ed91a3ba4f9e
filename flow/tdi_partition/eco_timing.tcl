# tdi_partition ECO parasitics, figures and rerouting

# Extract each corner as sign-off does
# The rules are nominal. Sign-off takes the kit's via resistances and scales capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, and the SRAM paths read about
# 0.4 ns worse that way than with the flow's single extraction.
proc extract_corners {tag} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {corner scale} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
  }
}

proc read_corners {tag} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_${tag}_$corner.spef
  }
}

proc report_eco {stage} {
  foreach corner {slow fast} {
    puts [format "eco: %-10s %-4s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $stage $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/eco_$stage.electrical.rpt
  puts [format "eco: %-10s slew %d  capacitance %d  fanout %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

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

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the new and resized cells only
proc legalize_changed {block masters} {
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
}

# Remove the wires of every net whose pins changed or moved, then route them
# Antenna repair reroutes its nets, so it runs until the check passes or three rounds are spent.
proc reroute_changed {block pins_before stage} {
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

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_${stage}_congestion.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_${stage}_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_${stage}_antennas.log
  global_connect
}
