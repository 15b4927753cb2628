# The flow's own slow-corner setup figure for a list of endpoints
#
# Run through ORFS with CORNERS=slow, on 6_final with the flow's 6_final.spef.
# WORST_PATHS names a file of endpoint pins, one a line; the table goes to
# WORST_PATHS.flow: endpoint, startpoint, slack, and what the path crosses.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set out [open $::env(WORST_PATHS).flow w]
foreach endpoint [split [string trim [read [open $::env(WORST_PATHS)]]] "\n"] {
  set ends [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $out "$endpoint\t-\tunconstrained\t-"
    continue
  }
  set path_end [lindex $ends 0]
  # With propagated clocks the points begin with the launch clock's tree
  # (from the clock port); the data path starts at the startpoint pin
  set points [get_property $path_end points]
  set start_pin [get_property $path_end startpoint]
  set first 0
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $start_pin]} break
    incr first
  }
  if {$first >= [llength $points]} {
    error "worst_paths: startpoint [get_full_name $start_pin] is not on the path to $endpoint"
  }
  set points [lrange $points $first end]
  set crosses {}
  set longest 0.0
  set fanout 0
  foreach point $points {
    set pin [get_property $point pin]
    # A block port (an input's startpoint) has no cell of its own
    if {[$pin is_top_level_port]} {
      set cell ""
      set master ""
    } else {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
    }
    if {$master eq "mps_slice"} { lappend crosses "slice pin [get_full_name $pin]" }
    if {[string match RM_IHPSG13* $master]} { lappend crosses "SRAM [get_full_name $cell]" }
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
      set fanout [expr {max($fanout, $loads)}]
      set box [[sta::sta_to_db_net $net] getTermBBox]
      set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
      set longest [expr {max($longest, $span)}]
    }
  }
  set start [get_full_name [get_property [lindex $points 0] pin]]
  puts $out [format "%s\t%s\t%.3f\t%s" $endpoint $start [get_property $path_end slack] \
    [join [concat [list "longest net [format %.0f $longest] um" "fanout $fanout"] [lsort -unique $crosses]] ", "]]
}
close $out
