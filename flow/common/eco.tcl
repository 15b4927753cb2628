# Sign-off ECO on the routed database
#
# Run by the final stage after the flow's fill step, on 6_1_fill.odb, which it
# rewrites. Parasitics come from the routed wires (OpenRCX with the kit's
# rules, flow/common/eco_extract.tcl), not from estimates. The round:
#
#   1. a buffer beside each clock sink over ECO_CLOCK_SLEW at the slow corner
#      (sign-off judges clock pins at the typical corner, whose slews on these
#      wire-bound nets were 0.87 of the slow corner's in run pass2), one for
#      a register net's far sinks and one for each hardened block's pin;
#   2. a buffer beside the driver of each data net whose extracted slew or
#      load is over ECO_LIMIT_FRACTION of its limit, and for its loads more
#      than ECO_REPEATER_UM away a second one half-way to them;
#   3. setup repair to ECO_SETUP_MARGIN, hold repair to ECO_HOLD_MARGIN, then
#      a second buffer for the far half of the loads of each net over the
#      fanout limit;
#   4. legalisation of new and resized cells only; the nets of new, resized
#      or moved cells and the nets whose pins changed are routed again;
#      then a diode beside each SRAM input pin whose net is over
#      ECO_SRAM_ANTENNA_MARGIN percent under the antenna rule;
#   5. antenna repair to ECO_ANTENNA_MARGIN percent under the rule, fill and
#      supply connection.
#
# Cells are placed by their pins, not by their instances' origins: a slice
# pin's origin is the slice's corner, and one buffer for the clock pins of
# u_slice0 and u_slice1 once landed half-way between two corners, where the
# detailed router stalled (run pass3).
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

# Parasitics from flow/common/eco_extract.tcl, run on the same database, one
# set for each corner (flow/common/eco_spef.tcl)
source [file dirname [info script]]/eco_spef.tcl
eco_read_spefs 6_1_eco_before
set ::eco_sinks [eco_clock_sinks]
puts "ECO: [llength $::eco_sinks] clock sinks"
eco_report before

# What each cell was before the round
set before {}
foreach inst [$::eco_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The pins of each net before the round: repair_timing also swaps pins and
# removes buffers, which leaves every cell's master and place as they were
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set net_pins {}
foreach net [$::eco_block getNets] {
  if {[$net isSpecial]} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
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

# 2. Data nets near their electrical limits, by the extracted wires
#
# Sign-off's slow corner reads more load than the ECO's nominal extraction
# (1.27 times on place11100 in run pass3), so a net whose slew or load is over
# ECO_LIMIT_FRACTION of its limit gets a buffer beside its driver. The flow's
# repair_design is not run here: with extracted and estimated parasitics mixed
# it gave the broadcast control nets buf_1 repeaters whose routed load was
# 0.52 pF against 0.30 (run pass3).
proc eco_near_limit {check fraction} {
  set file $::env(RESULTS_DIR)/6_1_eco_$check.rpt
  report_check_types -$check -max_count 2000 > $file
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\M} $line -> pin limit value]} {
      if {$value > $fraction * $limit} {
        lappend pins $pin
      }
    }
  }
  close $stream
  return $pins
}

set slow_nets {}
foreach check {max_slew max_capacitance} {
  set pins [eco_near_limit $check $::env(ECO_LIMIT_FRACTION)]
  puts "ECO data: [llength $pins] pins over $::env(ECO_LIMIT_FRACTION) of their $check limit"
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set slow_nets [get_property $net full_name] 1
  }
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
  lassign [eco_pin_xy $driver] px py
  set dbu [$::eco_block getDbUnitsPerMicron]
  set x [expr {$px / double($dbu)}]
  set y [expr {$py / double($dbu)}]
  puts "ECO data: $name ([llength $loads] loads, driver [get_property $driver full_name]) gets eco_databuf_$index at ([format %.1f $x] [format %.1f $y])"
  # Loads more than ECO_REPEATER_UM away share a second buffer half-way to
  # them, so that no wire runs the strip's full length from one driver
  set far {}
  set near {}
  foreach load $loads {
    lassign [eco_pin_xy $load] lx ly
    if {abs($lx - $px) + abs($ly - $py) > $::env(ECO_REPEATER_UM) * $dbu} {
      lappend far [list $load $lx $ly]
    } else {
      lappend near $load
    }
  }
  if {[llength $far] > 0} {
    set far_x 0
    set far_y 0
    foreach load $far {
      incr far_x [lindex $load 1]
      incr far_y [lindex $load 2]
    }
    set mid_x [expr {($px + $far_x / double([llength $far])) / 2.0 / $dbu}]
    set mid_y [expr {($py + $far_y / double([llength $far])) / 2.0 / $dbu}]
    puts "ECO data: [llength $far] loads of $name beyond $::env(ECO_REPEATER_UM) um get eco_repeater_$index at ([format %.1f $mid_x] [format %.1f $mid_y])"
    insert_buffer -buffer_cell $::env(ECO_DATA_BUFFER) -net $net -load_pins [lmap load $far {lindex $load 0}] \
      -location [list $mid_x $mid_y] -buffer_name eco_repeater_$index -net_name eco_repeaternet_$index
    set loads [get_pins -of_objects $net -filter "direction==input"]
  }
  insert_buffer -buffer_cell $::env(ECO_DATA_BUFFER) -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name eco_databuf_$index -net_name eco_datanet_$index
  incr index
}

# 3. Setup, then hold
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Fanout over the kit's limit of 8, after timing repair, whose cloned gates
# add loads: the far half of the loads moves to a buffer at their centre
set index 0
foreach name [eco_near_limit max_fanout 1.0] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -of_objects $pin]
  lassign [eco_pin_xy $pin] dx dy
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [eco_pin_xy $load] lx ly
    lappend loads [list [expr {abs($lx - $dx) + abs($ly - $dy)}] $load $lx $ly]
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 2]
    incr sum_y [lindex $load 3]
  }
  set dbu [$::eco_block getDbUnitsPerMicron]
  set x [expr {$sum_x / double([llength $far]) / $dbu}]
  set y [expr {$sum_y / double([llength $far]) / $dbu}]
  puts "ECO fanout: [llength $far] of [llength $loads] loads of [get_property $net full_name] go to eco_fanbuf_$index at ([format %.1f $x] [format %.1f $y])"
  insert_buffer -buffer_cell $::env(ECO_DATA_BUFFER) -net $net -load_pins [lmap load $far {lindex $load 1}] \
    -location [list $x $y] -buffer_name eco_fanbuf_$index -net_name eco_fannet_$index
  incr index
}

# 3b. Nets into SRAM inputs
#
# check_antennas leaves out an SRAM's own Metal2 behind its input pin, which
# the kit's deck counts: up to 82.4 of the cumulative ratio (the LEFs'
# ANTENNAMAXAREACAR, A_ADDR[7] of the 2P 512x32). Each net into an SRAM input
# that is over ECO_SRAM_ANTENNA_MARGIN percent under the rule on its present
# wires gets a diode beside the SRAM pin, which step 4 places; the net is then
# routed again. Only these nets are held to the margin, so that diodes are
# not spent on nets that the checker sees whole.
if {$::env(ECO_SRAM_ANTENNA_MARGIN) > 0} {
  set sram_limits {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    lappend sram_limits $rule [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * (100 - $::env(ECO_SRAM_ANTENNA_MARGIN)) / 100.0}]
  }
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set sram_diodes 0
  set sram_nets {}
  foreach inst [$::eco_block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[dict exists $sram_nets [$net getName]]} continue
      dict set sram_nets [$net getName] 1
      if {[check_antennas -net [$net getName]] == 0} continue
      # Beside the pin, outside the SRAM's edge that holds it
      set pin [$iterm getBBox]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set y [expr {[$box yMin] - [$diode_master getHeight]}]
      } else {
        set y [$box yMax]
      }
      set diode [odb::dbInst_create $::eco_block $diode_master eco_sram_diode_$sram_diodes]
      [$diode findITerm A] connect $net
      $diode setLocation [$pin xMin] $y
      $diode setPlacementStatus PLACED
      puts "ECO SRAM antenna: [$net getName] into [$inst getName]/[[$iterm getMTerm] getName] gets eco_sram_diode_$sram_diodes"
      incr sram_diodes
    }
  }
  foreach {rule limit} $sram_limits {
    $rule setCAR $limit
  }
  puts "ECO SRAM antenna: $sram_diodes diodes for [dict size $sram_nets] nets into SRAM inputs"
}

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

# Nets of new, resized or moved cells, and nets whose pins changed, are
# routed again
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
foreach net [$::eco_block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    dict set dirty $name $net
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
source $::env(PROJECT)/flow/common/cut_spacing.tcl
cut_spacing_widen
detailed_route {*}$route_args

# 5. Antennas, fill, supplies
#
# The top repairs to ECO_ANTENNA_MARGIN percent under the rule, because its
# checker sees no wire of a slice or an SRAM behind their input pins.
# repair_antennas -ratio_margin narrows only the partial ratios, and the kit
# sets only cumulative ones on its metals, so the cumulative limits are
# lowered for the repair and put back before the database is written.
set cumulative_limits {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
  set rule [$layer getDefaultAntennaRule]
  lappend cumulative_limits $rule [$rule getCAR]
  $rule setCAR [expr {[$rule getCAR] * (100 - $::env(ECO_ANTENNA_MARGIN)) / 100.0}]
}
# repair_antennas returns 1 even when it found nothing to repair, so the
# rounds run while the checker finds a net
set round 0
while {$round < 3 && [check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas
foreach {rule limit} $cumulative_limits {
  $rule setCAR $limit
}

# The last reroute can leave a net over the rule itself (a Metal3 ratio of
# 377 in run pass5), so the rounds go on at the rule
set round 0
while {$round < 3 && [check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas
cut_spacing_restore
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Figures after the round, from the new wires (the extraction re-encodes the
# wires in memory only, after the database is written)
eco_write_spefs 6_1_eco_after
eco_read_spefs 6_1_eco_after
eco_report after
