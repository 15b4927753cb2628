# Timing view and abstract of a partition, one corner a session
#
# With several corners loaded the fast view would get the slow corner's
# clock-to-output, which hides hold misses at the top, so make calls this once
# for each corner with CORNERS set to that corner alone. ABSTRACT_STAGE names
# the database (6_final, or 4_cts for an early top run).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::env(TIMING_VIEW) 1
read_sdc $::env(BLOCK_SDC)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Clock latency inside the partition, at the registers' mean arrival
set corner $::env(CORNERS)
set latencies {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set latencies $name [mean_clock_arrival $name]
  puts [format "Partition latency %s %s: %.3f ns" $corner $name [dict get $latencies $name]]
}

# write_timing_model counts the source latency in; the top gives its own
set_clock_latency -source 0 [all_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# The tree builder at the top reads a macro's clock latency from the clock
# pin's clock-tree-path arcs, which write_timing_model leaves out. Each clock
# pin gets them here, so the top clocks the partition early by its own latency.
set stream [open $view]
set text [read $stream]
close $stream
dict for {name latency} $latencies {
  set pin "pin(\"$name\") \{"
  set at [string first $pin $text]
  if {$at < 0} {
    set pin "pin($name) \{"
    set at [string first $pin $text]
  }
  if {$at < 0} {
    error "no pin group for $name in $view"
  }
  set arcs ""
  foreach type {max_clock_tree_path min_clock_tree_path} {
    append arcs [format "\n      timing() \{\n        timing_type : %s;\n        cell_rise(scalar) \{ values(\"%.4f\"); \}\n        cell_fall(scalar) \{ values(\"%.4f\"); \}\n      \}" \
      $type $latency $latency]
  }
  set end [expr {$at + [string length $pin]}]
  set text "[string range $text 0 [expr {$end - 1}]]$arcs[string range $text $end end]"
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
