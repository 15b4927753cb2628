# Slice pins
#
# Every pin is on the south edge, west of u_profile, facing the top's logic
# strip. From west to east: the sample side, test, the core clock and control
# from the scheduler, and the results and status back to the top. Each bus
# keeps its bits together and in order.
source [file join [file dirname [info script]] setup.tcl]

# Pin names whose bus name (the name less its index) matches one of the patterns
proc slice_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      regsub {\[[0-9]+\]$} [$bterm getName] {} bus
      if {[string match $pattern $bus]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

set groups {
  {clk_sample rst_sample_n smp_valid}
  {smp_i}
  {smp_q}
  {test_mode scan_en scan_in scan_out}
  {clk_core rst_core_n ctl_start ctl_track ctl_last ctl_half ctl_odd ctl_readout ctl_readout_half}
  {ctl_pass}
  {ctl_chip}
  {ctl_xstate}
  {ctl_ystate}
  {res_bin_valid res_tap_valid sts_*}
  {res_bin}
  {res_tap}
}

set all 0
foreach group $groups {
  incr all [llength [slice_pins $group]]
}

# Each group gets a stretch of the edge in proportion to its pins
set west $::slice_pins_west
set span [expr {$::slice_pins_east - $::slice_pins_west}]
foreach group $groups {
  set names [slice_pins $group]
  set east [expr {$west + $span * [llength $names] / double($all)}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $west $east] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
  set west $east
}
