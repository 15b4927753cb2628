# Antenna slice (mps_slice)
#
# SIGNOFF_MODE selects func or shift. Without it (the implementation flow) the
# clocks run at their functional periods and scan_en and test_mode stay free,
# so that shift paths are timed and repaired as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set core_period 8.68
set sample_period 32.55
if {$mode eq "shift"} {
  set core_period 40.0
  set sample_period 40.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$mode eq "func"} {
  # Functional mode: no scan shift, and the reset release registers are in use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift: the chains shift, and test_mode bypasses the reset release registers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
#
# The partition's timing views are written without the input driver, because
# the top times the real driver of each pin and would count the buffer twice.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
#
# Every slice port is registered inside the slice, and the top drives ctl_* and
# smp_* from registers and takes res_* and sts_* into registers. The top's side
# of each path gets 60% of the period and the slice keeps 40% for its buffer,
# wire and register at the pin (3.47 ns at 115.2 MHz). The timing views are
# written without them, and with the test controls and resets timed as every
# other port.
if {![info exists ::env(TIMING_VIEW)]} {
  source /opt/signoff/sdc.tcl
  set outside 0.6
  set core_budget [expr {$outside * $core_period}]
  set sample_budget [expr {$outside * $sample_period}]
  set core_clock [at_mean_arrival clk_core]
  set sample_clock [at_mean_arrival clk_sample]

  set core_inputs [get_ports {rst_core_n ctl_* scan_in[0] scan_in[1] scan_in[2] scan_en test_mode}]
  set_input_delay {*}$core_clock -max $core_budget $core_inputs
  set_input_delay {*}$core_clock -min 0.0 $core_inputs

  set sample_inputs [get_ports {rst_sample_n smp_* scan_in[3]}]
  set_input_delay {*}$sample_clock -max $sample_budget $sample_inputs
  set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

  # scan_en and test_mode reach registers of both clocks
  set_input_delay {*}$sample_clock -max $sample_budget -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$sample_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
  if {$mode eq "flow"} {
    # The test controls are given against each clock only for the registers of
    # that clock. A launch on one clock and a capture on the other is no path of
    # the design, and sign-off's modes hold both controls constant.
    set_false_path -from [get_clocks clk_sample] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_core]
    set_false_path -from [get_clocks clk_core] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_sample]

    # Free in the flow, the test controls and (through the release bypass) the
    # resets reach every register. They change only between scan phases, at the
    # shift rate of 25 MHz, so these paths get four cycles here. Sign-off times
    # them in its shift mode instead.
    set test_paths [get_ports {scan_en test_mode rst_core_n rst_sample_n}]
    set_multicycle_path 4 -setup -from $test_paths
    set_multicycle_path 3 -hold -from $test_paths
  }

  set core_outputs [get_ports {res_* sts_* scan_out[0] scan_out[1] scan_out[2]}]
  set_output_delay {*}$core_clock -max $core_budget $core_outputs
  set_output_delay {*}$core_clock -min 0.0 $core_outputs

  set sample_outputs [get_ports {scan_out[3]}]
  set_output_delay {*}$sample_clock -max $sample_budget $sample_outputs
  set_output_delay {*}$sample_clock -min 0.0 $sample_outputs
}

# Crossings
#
# The Gray-coded chip count and the sample domain's running flag enter the core
# domain only through the first stage of their mps_sync. The clocks are
# asynchronous, so these paths get a bound of one core period instead of a
# single-cycle check, which keeps the count's bits within one core cycle of each
# other, and no hold check.
set sync_inputs [get_pins -hierarchical {*sync_stage1*/D}]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_sample] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_sample] -to $sync_inputs

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
