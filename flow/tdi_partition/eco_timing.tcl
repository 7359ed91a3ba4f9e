# tdi_partition ECO parasitics and figures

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
