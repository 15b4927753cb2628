# Top pins
#
# Samples, commands, the sample clock and the resets enter on the west edge,
# above u_cprofile, and the reports leave on the east edge, both within the
# logic strip. clk_core
# enters in the middle of the south edge, with the test pins beside it.
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set strip 300.0
set middle [expr {$width / 2}]

set west [top_pins {clk_sample rst_sample_n rst_core_n smp_valid smp_i smp_q cmd_valid cmd_data cmd_ready}]
# u_cprofile fills the strip's west end up to 210 um, and its halo to 220
set_io_pin_constraint -region "left:222-318" -pin_names $west
foreach bus {smp_i smp_q cmd_data} {
  set_io_pin_constraint -group -order -pin_names [top_pins $bus]
}

set east [top_pins {rpt_valid rpt_data rpt_ready}]
set_io_pin_constraint -region "right:20-$strip" -pin_names $east
set_io_pin_constraint -group -order -pin_names [top_pins rpt_data]

set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 10}] [expr {$middle + 10}]] -pin_names clk_core
set test [top_pins {test_mode scan_en scan_in scan_out}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 300}] [expr {$middle - 20}]] -pin_names $test
