# tdi_partition constraints

source /opt/signoff/sdc.tcl

# Select the mode
# The flow reads this file without a mode and leaves scan_en and test_mode free, so that
# repair sees the shift paths too. Sign-off sets SIGNOFF_MODE to func or shift.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "tdi_partition.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 50.0
} else {
  set clk_period 8.474
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
  # Hold scan shift and the test bypasses off, as the system drives them in functional mode
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold the chains in shift with the clock gates open and the reset synchronizers bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {![info exists ::env(TDI_TIMING_VIEW)]} {
  # Give the flow's paths from scan_en and the static test_mode five core periods, as the
  # shift clock (50 ns) does
  set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
# The timing views are written with the clock port driven ideally, because
# write_timing_model counts the clock's driving cell into every arc. With the clock entry
# (TDI_CLOCK_SLEW, set by the flow), clk feeds a root buffer beside its pin, and the flow
# and the views take the slew that the top's tree delivers there and no driving cell, so
# that the partition alone is clocked as in the top. Sign-off keeps the limit's driver.
if {[info exists ::env(TDI_CLOCK_SLEW)]} {
  set_input_transition $::env(TDI_CLOCK_SLEW) [get_ports clk]
}
if {[info exists ::env(TDI_TIMING_VIEW)] || [info exists ::env(TDI_CLOCK_SLEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
set outside [at_mean_arrival clk]
set data_inputs [get_ports {pix_* drift_* cfg_* part_id* rst_n test_mode scan_en scan_in*}]
set data_outputs [get_ports {res_valid res_sol res_slot* res_data* scan_out*}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 20.0 [concat $data_inputs [get_ports res_ready]]
  set_input_delay {*}$outside -min 0.0 [concat $data_inputs [get_ports res_ready]]
  set_output_delay {*}$outside -max 20.0 $data_outputs
  set_output_delay {*}$outside -min 0.0 $data_outputs
} else {
  # Stations of the top strip and the port registers inside
  set_input_delay {*}$outside -max 4.0 $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs
  set_output_delay {*}$outside -max 4.0 $data_outputs
  set_output_delay {*}$outside -min 0.0 $data_outputs

  # Result ready, combinational to the readout
  set_input_delay {*}$outside -max 2.5 [get_ports res_ready]
  set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
}
