# marapi_tdi constraints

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
  error "marapi_tdi.sdc: unknown mode $mode"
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

# Metrology clock
if {$mode eq "shift"} {
  set met_period 50.0
} else {
  set met_period 20.0
}
create_clock -name met_clk -period $met_period [get_ports met_clk]
set_clock_uncertainty -setup 0.25 [get_clocks met_clk]
set_clock_uncertainty -hold 0.05 [get_clocks met_clk]

# Metrology crossing
# The FIFO's Gray pointers, its storage read and the reset synchronizers cross between
# asynchronous clocks. Bound every crossing path to one core period, so that pointer bits
# skew by less than a period, and drop the hold check, which has no meaning between them.
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks clk] -to [get_clocks met_clk]
set_max_delay -ignore_clock_latency 8.474 -from [get_clocks met_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks met_clk]
set_false_path -hold -from [get_clocks met_clk] -to [get_clocks clk]

# Each reset pin also asserts the other domain's resets asynchronously, and their release is
# synchronized there. The pin's input budget, counted from its own clock's register arrival,
# is spent outside, so bound the crossing to one period of the receiving clock after it.
set core_reset_budget [expr {$mode eq "shift" ? 20.0 : 3.8}]
set met_reset_budget [expr {$mode eq "shift" ? 20.0 : 10.0}]
set_max_delay -ignore_clock_latency [expr {$core_reset_budget + $met_period}] -from [get_ports rst_n] -to [get_clocks met_clk]
set_max_delay -ignore_clock_latency [expr {$met_reset_budget + $clk_period}] -from [get_ports met_rst_n] -to [get_clocks clk]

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
  # Leave the test controls free in the flow, so that repair sees both the functional and
  # the scan data paths. Both are constant in each sign-off mode, so their own paths are
  # never timed there: drop them here too, or they reach the metrology flip-flops through
  # the crossing bound.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
# The timing views are written with the clock ports driven ideally, because
# write_timing_model counts a clock's driving cell into every arc.
if {[info exists ::env(TDI_TIMING_VIEW)]} {
  set clock_ports [get_ports {clk met_clk}]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [lsearch -all -inline -not -exact \
    [lsearch -all -inline -not -exact [all_inputs] [lindex $clock_ports 0]] [lindex $clock_ports 1]]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
set core [at_mean_arrival clk]
set metrology [at_mean_arrival met_clk]
set core_inputs [get_ports {in_* out_ready rst_n test_mode scan_en scan_in[*]}]
set core_outputs [get_ports {out_valid out_sol out_data* sts_* scan_out[*]}]
set met_inputs [get_ports {met_valid met_data* met_rst_n}]
set met_outputs [get_ports {met_ready}]

# Chain 19 runs on met_clk
set met_inputs [concat $met_inputs [get_ports {scan_in[19]}]]
set met_outputs [concat $met_outputs [get_ports {scan_out[19]}]]
set core_inputs [lsearch -all -inline -not -exact $core_inputs [get_ports {scan_in[19]}]]
set core_outputs [lsearch -all -inline -not -exact $core_outputs [get_ports {scan_out[19]}]]

if {$mode eq "shift"} {
  set_input_delay {*}$core -max 20.0 $core_inputs
  set_input_delay {*}$core -min 0.0 $core_inputs
  set_output_delay {*}$core -max 20.0 $core_outputs
  set_output_delay {*}$core -min 0.0 $core_outputs
  set_input_delay {*}$metrology -max 20.0 $met_inputs
  set_input_delay {*}$metrology -min 0.0 $met_inputs
  set_output_delay {*}$metrology -max 20.0 $met_outputs
  set_output_delay {*}$metrology -min 0.0 $met_outputs
} else {
  # Deserializer, framer and controls
  set_input_delay {*}$core -max 3.8 $core_inputs
  set_input_delay {*}$core -min 0.0 $core_inputs
  set_output_delay {*}$core -max 3.4 $core_outputs
  set_output_delay {*}$core -min 0.0 $core_outputs

  # Metrology interface
  set_input_delay {*}$metrology -max 10.0 $met_inputs
  set_input_delay {*}$metrology -min 0.0 $met_inputs
  set_output_delay {*}$metrology -max 10.0 $met_outputs
  set_output_delay {*}$metrology -min 0.0 $met_outputs
}
