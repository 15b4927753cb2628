# Early and late views matched to the block's own timing
#
# Sourced by flow/common/abstract.tcl after write_timing_model, in the same
# session (mode, corner and parasitics). write_timing_model leaves out
# set_timing_derate, and its clock-to-output arcs read the tree's earliest
# sink, up to 0.3 ns under the block's own propagated arrival at the port (the
# slice of run b1). Each arc of the written view is therefore shifted so that,
# with no input driver and at the constraints' output load, it gives exactly
# this session's worst path with the SDC's derates, measured from the clock
# edge at the block's clock pin:
#
#   late view (VIEW_FILE_max): clock to output at the latest arrival
#   early view (VIEW_FILE_min): clock to output at the earliest arrival
#   both: setup and recovery at late data against early clock, hold and
#   removal at early data against late clock
#
# Uncertainty stays out of the arcs, since the chip applies its own. An input
# arc takes the larger of two figures: with an ideal edge at the pin, and with
# the input driven as at sign-off less the driver's own delay, which carries
# the slow edge that a weak driver gives the block's input wires.

proc calibrate_matching_brace {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $at
        }
      }
    }
  }
  error "unbalanced braces in the timing view"
}

# Numbers of a group's values("...") as one list, and the index_1 list
proc calibrate_table {group} {
  set values {}
  if {[regexp {values\(([^;]*)\);} $group -> body]} {
    set values [regexp -all -inline {[-0-9.eE+]+} $body]
  }
  set index {}
  if {[regexp {index_1\("([^"]*)"\)} $group -> body]} {
    set index [regexp -all -inline {[-0-9.eE+]+} $body]
  }
  return [list $index $values]
}

# Linear interpolation of a one-row table, held at its ends
proc calibrate_lookup {index values x} {
  if {[llength $index] < 2 || [llength $values] != [llength $index]} {
    return [lindex $values 0]
  }
  if {$x <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values end]
}

# Every number in the group's values(...) moved by shift
proc calibrate_shift {group shift} {
  if {![regexp -indices {values\(([^;]*)\);} $group -> span]} {
    return $group
  }
  lassign $span first last
  set body [string range $group $first $last]
  set moved [regsub -all {[-0-9.eE+]+} $body "\[format %.5f \[expr {\\0 + $shift}\]\]"]
  set moved [subst -nobackslashes -novariables $moved]
  return "[string range $group 0 [expr {$first - 1}]]$moved[string range $group [expr {$last + 1}] end]"
}

# Worst path figures of a port against a clock, in ns from the clock edge at
# the block's pin; "" where the timer finds no path
proc calibrate_figure {port clock kind edge} {
  set period [get_property [get_clocks $clock] period]
  switch $kind {
    setup {
      set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max -group_path_count 1]
    }
    hold {
      set paths [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min -group_path_count 1]
    }
    late {
      set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max -group_path_count 1]
    }
    early {
      set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay min -group_path_count 1]
    }
  }
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]

  # The input driver's own delay stays with the chip, which times its driver
  set driver 0.0
  if {$kind in {setup hold}} {
    set driver [get_property [lindex [get_property $path points] 0] arrival]
  }
  switch $kind {
    setup { return [expr {$period - $slack - $driver}] }
    hold { return [expr {$driver - $slack}] }
    late { return [expr {$period - $slack}] }
    early { return $slack }
  }
}

# Arcs of the view as {pin clock type} lists
proc calibrate_arcs {text} {
  set arcs {}
  set at 0
  while {[regexp -start $at -indices {\n\s*pin\("([^"]+)"\) \{} $text span name_span]} {
    set open [string first "\{" $text [lindex $span 0]]
    set close [calibrate_matching_brace $text $open]
    set name [string range $text {*}$name_span]
    set pin [string range $text $open $close]
    set from 0
    while {[regexp -start $from -indices {timing\(\) \{} $pin group_span]} {
      set group_open [string first "\{" $pin [lindex $group_span 0]]
      set group_close [calibrate_matching_brace $pin $group_open]
      set group [string range $pin $group_open $group_close]
      if {[regexp {timing_type : (\w+);} $group -> type] && [regexp {related_pin : "([^"]+)";} $group -> clock]} {
        lappend arcs [list $name $clock $type]
      }
      set from [expr {$group_close + 1}]
    }
    set at [expr {$close + 1}]
  }
  return $arcs
}

set ::calibrate_kinds {setup_rising setup setup_falling setup recovery_rising setup recovery_falling setup
  hold_rising hold hold_falling hold removal_rising hold removal_falling hold rising_edge edge falling_edge edge}

proc calibrate_view {view load driver} {
  set stream [open $view]
  set text [read $stream]
  close $stream

  # Figures of every arc, one clock at a time, from the clock edge at the
  # block's own pin and without uncertainty
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set inputs [all_inputs -no_clocks]
  set_false_path -from [all_inputs] -to [all_outputs]
  set figures {}
  foreach pass {ideal driven} {
    if {$pass eq "driven"} {
      set_driving_cell -lib_cell $driver $inputs
    }
    foreach clock [lsort -unique [lmap arc [calibrate_arcs $text] { lindex $arc 1 }]] {
      set_input_delay 0 -clock [get_clocks $clock] $inputs
      set_output_delay 0 -clock [get_clocks $clock] [all_outputs]
      foreach arc [calibrate_arcs $text] {
        lassign $arc name related type
        if {$related ne $clock || ![dict exists $::calibrate_kinds $type]} continue
        set kinds [dict get $::calibrate_kinds $type]
        if {$kinds eq "edge"} {
          if {$pass eq "driven"} continue
          set kinds {late early}
        }
        foreach kind $kinds {
          foreach edge {rise fall} {
            set figure [calibrate_figure [get_ports $name] $clock $kind $edge]
            if {[dict exists $figures $name $clock $kind $edge]} {
              set other [dict get $figures $name $clock $kind $edge]
              if {$other ne "" && ($figure eq "" || $other > $figure)} {
                set figure $other
              }
            }
            dict set figures $name $clock $kind $edge $figure
          }
        }
      }
    }
  }

  # The two views
  set shifted {}
  set missing {}
  foreach copy {late early} {
    set out ""
    set at 0
    while {[regexp -start $at -indices {\n\s*pin\("([^"]+)"\) \{} $text span name_span]} {
      lassign $span first -
      set open [string first "\{" $text $first]
      set close [calibrate_matching_brace $text $open]
      set name [string range $text {*}$name_span]
      set pin [string range $text $first $close]
      append out [string range $text $at [expr {$first - 1}]]

      set done ""
      set from 0
      while {[regexp -start $from -indices {timing\(\) \{} $pin group_span]} {
        lassign $group_span group_first -
        set group_open [string first "\{" $pin $group_first]
        set group_close [calibrate_matching_brace $pin $group_open]
        set group [string range $pin $group_first $group_close]
        append done [string range $pin $from [expr {$group_first - 1}]]
        if {[regexp {timing_type : (\w+);} $group -> type] && [dict exists $::calibrate_kinds $type] &&
            [regexp {related_pin : "([^"]+)";} $group -> clock]} {
          set kind [dict get $::calibrate_kinds $type]
          if {$kind eq "edge"} {
            set kind $copy
          }
          foreach {table edge} {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} {
            if {![regexp -indices [format {%s\([^)]*\) \{} $table] $group table_span]} continue
            lassign $table_span table_first -
            set table_open [string first "\{" $group $table_first]
            set table_close [calibrate_matching_brace $group $table_open]
            set body [string range $group $table_first $table_close]
            lassign [calibrate_table $body] index values
            set figure [dict get $figures $name $clock $kind $edge]
            if {$figure eq ""} {
              if {$copy eq "late"} {
                lappend missing "$name/$clock/$type/$table"
              }
              continue
            }
            set reference [expr {[string match cell_* $table] ? [calibrate_lookup $index $values $load] : [lindex $values 0]}]
            set shift [expr {$figure - $reference}]
            if {$copy eq "late" || $kind eq "early"} {
              dict lappend shifted $kind $shift
            }
            set body [calibrate_shift $body $shift]
            set group "[string range $group 0 [expr {$table_first - 1}]]$body[string range $group [expr {$table_close + 1}] end]"
          }
        }
        append done $group
        set from [expr {$group_close + 1}]
      }
      append done [string range $pin $from end]
      append out $done
      set at [expr {$close + 1}]
    }
    append out [string range $text $at end]
    set $copy $out
  }

  # An arc that the timer finds no path behind keeps its written figure
  puts "View calibration: [llength $missing] tables without a path, left as written[expr {[llength $missing] ? ": [join $missing {, }]" : ""}]"
  foreach {copy suffix} {late max early min} {
    set stream [open [file rootname $view]_$suffix.lib w]
    puts -nonewline $stream [set $copy]
    close $stream
  }
  dict for {kind shifts} $shifted {
    puts [format "View calibration %s: %d tables moved by %+.3f to %+.3f ns" $kind [llength $shifts] \
      [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  }
  puts "View calibration: [file tail [file rootname $view]]_max.lib and _min.lib written"
}
