# Sign-off ECO on the routed top
#
# flow/common/eco.tcl, the slice's, with one change in step 1: a far clock
# sink is located at its pin, not at its instance's origin, and a hardened
# slice's clock pin gets a buffer of its own. The slice's copy took the
# slice's origin as the pin's place, which put one buffer for the clock pins
# of u_slice0 and u_slice1 half-way between the two slices' corners, and the
# detailed router then stalled (third guides-tiles iteration, 14 GB, run
# pass3). The slice's run of this pass is kept as it is; the two are to be
# one script again when the slice is next laid out.
#
# Run by the final stage after the flow's fill step, on 6_1_fill.odb, which it
# rewrites. Parasitics come from the routed wires (OpenRCX with the kit's
# rules, flow/common/eco_extract.tcl), not from estimates. The round:
#
#   1. each clock sink whose slew at the slow corner is over ECO_CLOCK_SLEW
#      gets a buffer beside it, one buffer for the far sinks of each net:
#      sign-off judges clock-pin slew at the typical corner, whose slews on
#      these wire-bound nets were 0.87 of the slow corner's in run pass2, so
#      the slow corner's figure is the conservative one to act on;
#   2. repair_design for the data nets' slew, capacitance and fanout, and a
#      buffer beside the driver of each data net whose extracted slew is
#      over ECO_DATA_SLEW;
#   3. repair_timing for hold, then setup;
#   4. only new and resized cells are legalised; every net of a new, resized
#      or moved cell loses its wires and is routed again;
#   5. antenna repair, fill and supply connection.
#
# Before and after, the script prints the figures it acted on, so that the
# log shows what the round changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set ::eco_block [ord::get_db_block]

# Clock sinks: register clock pins and the SRAMs' clock pins
proc eco_clock_sinks {} {
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach pin [get_pins -hierarchical -quiet *_CLK] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc eco_report {when} {
  puts "ECO $when:"
  report_worst_slack -max
  report_worst_slack -min
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin $::eco_sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_property $pin full_name]
    }
    if {$slew > $::env(ECO_CLOCK_SLEW)} {
      incr over
    }
  }
  puts "ECO $when: worst clock-sink slew [format %.4f $worst] ns at $worst_pin, $over sinks over $::env(ECO_CLOCK_SLEW) ns"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Parasitics from flow/common/eco_extract.tcl, run on the same database
read_spef $::env(RESULTS_DIR)/6_1_eco_before.spef
set ::eco_sinks [eco_clock_sinks]
puts "ECO: [llength $::eco_sinks] clock sinks"
eco_report before

# What each cell was before the round
set before {}
foreach inst [$::eco_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# 1. Clock sinks over the bar: a register's sinks grouped by net, each block
# pin on its own
proc eco_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set far {}
foreach pin $::eco_sinks {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    set net [get_property [get_nets -of_objects $pin] full_name]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      dict lappend far "$net [get_property $pin full_name]" $pin
    } else {
      dict lappend far $net $pin
    }
  }
}
set index 0
dict for {key pins} $far {
  set net [lindex $key 0]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [eco_pin_xy $pin] px py
    incr sum_x $px
    incr sum_y $py
  }
  set dbu [$::eco_block getDbUnitsPerMicron]
  set x [expr {$sum_x / double([llength $pins]) / $dbu}]
  set y [expr {$sum_y / double([llength $pins]) / $dbu}]
  puts "ECO clock: [llength $pins] sinks of $net ([lmap pin $pins {get_property $pin full_name}]) get eco_clkbuf_$index at ([format %.1f $x] [format %.1f $y])"
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $net] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
  incr index
}

# 2. Electrical limits of the data nets
set margins {}
foreach {name flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend margins $flag $::env($name)
  }
}
repair_design {*}$margins

# repair_design judges a net by its own estimate of the wire, which misses a
# route that detours round an SRAM (in run pass2, read-address gates south of
# u_bank1 drove registers in the read channel over about 860 um of wire, 3.7 ns
# of slew). A data net whose load pins are over ECO_DATA_SLEW by the extracted
# wires gets a buffer beside its driver that takes every load.
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin slew_max] <= $::env(ECO_DATA_SLEW)} continue
  # no clock net comes near the bar (clock sinks are held to 0.15 ns above)
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set slow_nets [get_property $net full_name] 1
}
set index 0
foreach name [dict keys $slow_nets] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "ECO data: $name has no single driver, left as it is"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set loc [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
  set dbu [$::eco_block getDbUnitsPerMicron]
  set x [expr {[lindex $loc 0] / double($dbu)}]
  set y [expr {[lindex $loc 1] / double($dbu)}]
  puts "ECO data: $name ([llength $loads] loads, driver [get_property $driver full_name]) gets eco_databuf_$index at ([format %.1f $x] [format %.1f $y])"
  insert_buffer -buffer_cell $::env(ECO_DATA_BUFFER) -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name eco_databuf_$index -net_name eco_datanet_$index
  incr index
}

# 3. Hold, then setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin 0

# 4. Legalise new and resized cells only
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$::eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new, resized or moved cells are routed again
set changed 0
set dirty {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dirty [$net getName] $net
  }
}
set rerouted 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $changed new, resized or moved cells; wires of $rerouted nets removed for routing again"

# Global routing again over the whole block for the guides; the kept wires
# stay
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# 5. Antennas, fill, supplies
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Figures after the round, from the new wires (the extraction re-encodes the
# wires in memory only, after the database is written)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco_after.spef
read_spef $::env(RESULTS_DIR)/6_1_eco_after.spef
eco_report after
