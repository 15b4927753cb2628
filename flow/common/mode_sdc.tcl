# Plain SDC of one sign-off mode of a routed block
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The committed constraints place the port budgets at the registers' mean
# clock arrival through the sign-off helper, which a chip team does not have.
# The timer resolves them here with every corner loaded, so that the
# reference register suits all corners, and writes them out as plain SDC.
set mode $::env(SIGNOFF_MODE)
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC_FILES) {
  read_sdc [file join $project $sdc]
}

set view $::env(MODE_SDC_OUT)
write_sdc -no_timestamp $view.body
set stream [open $view.body]
set body [read $stream]
close $stream
file delete $view.body
set stream [open $view w]
puts $stream "# $::env(DESIGN_NAME), mode $mode: written by flow/common/mode_sdc.tcl from $::env(MODE_SDC_FILES)"
puts -nonewline $stream $body
close $stream
puts "$::env(DESIGN_NAME) mode $mode: [llength [split $body \n]] lines in [file tail $view]"
