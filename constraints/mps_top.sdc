# Searcher top level (mps_top)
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
  # Functional mode: no scan shift, and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift: the chains shift, and test_mode bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# The block's timing views are written without the input driver, because the
# chip times the real driver of each pin.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets and resets
#
# The timing views are written without them: their arcs start at the ports,
# and the resets keep their recovery and removal checks.
if {![info exists ::env(TIMING_VIEW)]} {
  source /opt/signoff/sdc.tcl
  set core_clock [at_mean_arrival clk_core]
  set sample_clock [at_mean_arrival clk_sample]

  # Antenna samples from the radio front end
  set_input_delay {*}$sample_clock -max 13.0 [get_ports smp_*]
  set_input_delay {*}$sample_clock -min 0.0 [get_ports smp_*]

  # Command input; the controller sits across the die
  set_input_delay {*}$core_clock -max 4.3 [get_ports {cmd_valid cmd_data}]
  set_input_delay {*}$core_clock -min 0.0 [get_ports {cmd_valid cmd_data}]
  set_output_delay {*}$core_clock -max 4.3 [get_ports cmd_ready]
  set_output_delay {*}$core_clock -min 0.0 [get_ports cmd_ready]

  # Finger reports; the rake block adjoins
  set_input_delay {*}$core_clock -max 3.5 [get_ports rpt_ready]
  set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]
  set_output_delay {*}$core_clock -max 3.5 [get_ports {rpt_valid rpt_data}]
  set_output_delay {*}$core_clock -min 0.0 [get_ports {rpt_valid rpt_data}]

  # Scan
  #
  # Chains 4a+3 (slice a) and 19 (the top's own) shift on clk_sample, the others
  # on clk_core. The tester gets 40% of the period on each side, which leaves a
  # slice's scan pins their own budget of 40%.
  set test_budget 0.4
  set sample_chains {3 7 11 15 19}
  set core_scan_in {}
  set core_scan_out {}
  set sample_scan_in {}
  set sample_scan_out {}
  for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain in $sample_chains} {
      lappend sample_scan_in "scan_in\[$chain\]"
      lappend sample_scan_out "scan_out\[$chain\]"
    } else {
      lappend core_scan_in "scan_in\[$chain\]"
      lappend core_scan_out "scan_out\[$chain\]"
    }
  }
  set core_test [expr {$test_budget * $core_period}]
  set sample_test [expr {$test_budget * $sample_period}]

  set_input_delay {*}$core_clock -max $core_test [get_ports [concat $core_scan_in scan_en test_mode]]
  set_input_delay {*}$core_clock -min 0.0 [get_ports [concat $core_scan_in scan_en test_mode]]
  set_output_delay {*}$core_clock -max $core_test [get_ports $core_scan_out]
  set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]

  set_input_delay {*}$sample_clock -max $sample_test [get_ports $sample_scan_in]
  set_input_delay {*}$sample_clock -min 0.0 [get_ports $sample_scan_in]
  set_output_delay {*}$sample_clock -max $sample_test [get_ports $sample_scan_out]
  set_output_delay {*}$sample_clock -min 0.0 [get_ports $sample_scan_out]

  # scan_en and test_mode reach registers of both clocks
  set_input_delay {*}$sample_clock -max $sample_test -add_delay [get_ports {scan_en test_mode}]
  set_input_delay {*}$sample_clock -min 0.0 -add_delay [get_ports {scan_en test_mode}]
  if {$mode eq "flow"} {
    # The test controls are given against each clock only for the registers of
    # that clock. A launch on one clock and a capture on the other is no path of
    # the design, and sign-off's modes hold both controls constant.
    set_false_path -from [get_clocks clk_sample] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_core]
    set_false_path -from [get_clocks clk_core] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_sample]

    # Free in the flow, the test controls reach every register and slice. They
    # change only between scan phases, at the shift rate of 25 MHz, so these
    # paths get four cycles here. Sign-off times them in its shift mode instead.
    set_multicycle_path 4 -setup -from [get_ports {scan_en test_mode}]
    set_multicycle_path 3 -hold -from [get_ports {scan_en test_mode}]
  }

  # Resets
  #
  # rst_core_n and rst_sample_n are asynchronous. They are asserted at once and
  # released through mps_reset_sync on their own clock (or, with test_mode, pass
  # straight to the registers), so their paths get a bound of one core period and
  # no removal check.
  set resets [get_ports {rst_core_n rst_sample_n}]
  set_max_delay 8.68 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
