# Reset pulse paths

set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {[info exists ::env(PULSE_LIB)]} {
  read_liberty $::env(PULSE_LIB)
}
read_db $::env(PULSE_ODB)
read_spef $::env(PULSE_SPEF)
set mode func
read_sdc $::env(PULSE_SDC)

# Report the assertion (late) and release (early) path from each port to every reset pin
set pins [concat [get_pins -hierarchical */RESET_B] [get_pins -quiet u_partition_*/rst_n]]
foreach port $::env(PULSE_PORTS) {
  puts "reset_pulse: $port to [llength $pins] reset pins"
  sta::redirect_file_begin $::env(PULSE_OUT)/${port}_fall.rpt
  foreach pin $pins {
    report_checks -fall_from [get_ports $port] -to $pin -path_delay max -unconstrained -fields {slew}
  }
  sta::redirect_file_end
  sta::redirect_file_begin $::env(PULSE_OUT)/${port}_rise.rpt
  foreach pin $pins {
    report_checks -rise_from [get_ports $port] -to $pin -path_delay min -unconstrained -fields {slew}
  }
  sta::redirect_file_end
}
