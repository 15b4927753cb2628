# Timing view and abstract of a hardened block, one mode and corner a session
#
# With several corners loaded the fast view would get the slow corner's
# clock-to-output, which hides hold misses at the top, so make calls this once
# for each mode and corner, with CORNERS set to that corner alone.
# VIEW_MODE is func or shift (sign-off's modes, with their case analysis) or
# flow (the test controls free, as in the implementation flow).
# ABSTRACT_STAGE names the database (6_final, or 4_cts for an early top run).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints of the mode, without input drivers or port budgets
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}
set ::env(TIMING_VIEW) 1
read_sdc $::env(BLOCK_SDC)

# Parasitics of this corner as sign-off reads them (flow/common/corner_spef.tcl)
set spef $::env(RESULTS_DIR)/${stage}_$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage eq "4_cts"} {
  estimate_parasitics -placement
} else {
  error "no parasitics for the $corner corner: $spef"
}
set_propagated_clock [all_clocks]

# Clock latency inside the block, at the registers' mean arrival
source /opt/signoff/sdc.tcl
set latencies {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  dict set latencies $name [mean_clock_arrival $name]
  puts [format "Block latency %s %s %s: %.3f ns" $mode $corner $name [dict get $latencies $name]]
}

# write_timing_model counts the source latency in; the top gives its own
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_FILE)
write_timing_model -scene $corner $view

# One pair of clock-tree-path arcs on each clock pin
#
# The tree builder at the top reads a block's clock latency from these arcs.
# write_timing_model writes a pair of its own, taken from the tree's earliest
# and latest sinks; they are replaced by the registers' mean arrival, which is
# where the block's port budgets count from. The timer takes an arc without a
# timing sense as no arc at all, so the tree builder read only the written
# pair's latest sink while a pair without one stood beside it (run b1).
set stream [open $view]
set text [read $stream]
close $stream
set timing_pattern {\n[ \t]*timing\(\) \{[^{}]*timing_type : (?:max|min)_clock_tree_path;(?:[^{}]*\{[^{}]*\})*[^{}]*\}}
set removed [regsub -all $timing_pattern $text "" text]
puts "Clock-tree-path arcs written by write_timing_model and removed: $removed"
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
    append arcs [format "\n      timing() \{\n        timing_sense : positive_unate;\n        timing_type : %s;\n        cell_rise(scalar) \{ values(\"%.4f\"); \}\n        cell_fall(scalar) \{ values(\"%.4f\"); \}\n      \}" \
      $type $latency $latency]
  }
  set end [expr {$at + [string length $pin]}]
  set text "[string range $text 0 [expr {$end - 1}]]$arcs[string range $text $end end]"
  puts [format "Clock-tree-path arcs on %s: %.4f ns" $name $latency]
}
set stream [open $view w]
puts -nonewline $stream $text
close $stream

# A hand-off view gets the block's OCV and an early and a late copy
if {[info exists ::env(VIEW_CALIBRATE)] && $::env(VIEW_CALIBRATE)} {
  source [file dirname [info script]]/view_calibrate.tcl
  calibrate_view $view 0.010 sg13g2_buf_2
}

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
