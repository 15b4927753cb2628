# Release 1.2 ECO: move 2 ("blocked") in the TRACK report
#
# The DLL's move register u_dll/move_q[1] now also sets when a slot reaches
# the loop bound but its move is refused at position 0 or 1023. In the UPDATE
# state its next value was
#   earlier_only & (pos != 0)
# and is now
#   earlier_only | (later & pos == 1023)
# where later and earlier_only (earlier and not later) are the bound
# comparisons of mps_dll. move_q[0] does not change. Two cells are added in
# place of fill, next to the register's input gate:
#   eco_blocked_end   later & pos == 1023, from the later net and the
#                     later-and-not-at-1023 net of move_q[0]'s input logic
#   eco_blocked_next  the inverted new value gated by UPDATE, which takes
#                     the place of the old term at the register's input gate
# The nets are found by simulating the input logic of both move_q registers
# against the RTL's expressions, not by their generated names. Nothing else is
# moved, the clock tree is not touched, and only the nets whose pins change
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Boolean function of every standard cell's output, from the kit's Liberty
set liberty [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set cell ""
set pin ""
set functions {}
foreach line [split [read $liberty] \n] {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text]} {
    dict set functions $cell $pin $text
  }
}
close $liberty

# Register, macro and port outputs end the traced logic
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_is_logic {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return [dict exists $::functions [$master getName] [[$iterm getMTerm] getName]]
}

# Simulation over random register states, one bit of each signature per state
set states 4096
set mask [expr {(1 << $states) - 1}]
expr {srand(1202)}
proc eco_random {} {
  set value 0
  for {set word 0} {$word < $::states / 16} {incr word} {
    set value [expr {($value << 16) | int(rand() * 65536)}]
  }
  return $value
}

# Register, macro and port outputs get random values, kept across the
# simulations before and after the change. A range end is rare in random
# states, so the position register holds all ones in a quarter of them and
# all zeros in another.
set all_ones 0
set all_zeros 0
for {set index 0} {$index < $states} {incr index 4} {
  set all_ones [expr {$all_ones | (1 << $index)}]
  set all_zeros [expr {$all_zeros | (2 << $index)}]
}
set leaves {}
set signature {}
proc eco_value {net} {
  set name [$net getName]
  if {[dict exists $::signature $name]} {
    return [dict get $::signature $name]
  }
  set driver [eco_driver $net]
  if {$driver eq "" || ![eco_is_logic $driver]} {
    if {![dict exists $::leaves $name]} {
      set value [eco_random]
      if {[string match {u_dll/pos_q*} $name]} {
        set value [expr {($value | $::all_ones) & ~$::all_zeros}]
      }
      dict set ::leaves $name $value
    }
    set value [dict get $::leaves $name]
  } else {
    set inst [$driver getInst]
    set text [dict get $::functions [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    set values {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set values [[$iterm getMTerm] getName] [eco_value [$iterm getNet]]
      }
    }
    set tcl [string map {* & + | ! ~} $text]
    set tcl [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $tcl {[dict get $values &]}]
    set value [expr "([subst $tcl]) & $::mask"]
    if {$text eq "1"} {
      set value $::mask
    }
  }
  dict set ::signature $name $value
  return $value
}

# Bus bits are stored with escaped brackets
proc eco_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_register_input {name} {
  set q [eco_net $name]
  foreach iterm [$q getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] isSequential]} {
      return [$inst findITerm D]
    }
  }
  error "ECO: no register drives $name"
}

# Trace both move registers' inputs; the RTL's signals are then read off the
# named nets inside that logic
set move0_d [eco_register_input {u_dll/move_q[0]}]
set move1_d [eco_register_input {u_dll/move_q[1]}]
set move1_driver [eco_driver [$move1_d getNet]]
eco_value [$move0_d getNet]
eco_value [$move1_d getNet]
puts "ECO: [dict size $signature] nets in the input logic of u_dll/move_q"

# Width 0 reads a single-bit register
proc eco_bits {name width} {
  set bits {}
  for {set i 0} {$i < max($width, 1)} {incr i} {
    set net [eco_net [expr {$width ? "$name\[$i\]" : $name}]]
    if {![dict exists $::signature [$net getName]]} {
      error "ECO: $name\[$i\] is not in the traced logic"
    }
    lappend bits [dict get $::signature [$net getName]]
  }
  return $bits
}
set state [eco_bits u_dll/state_q 3]
set position [eco_bits u_dll/pos_q 10]
set accumulator [eco_bits loop_acc 5]
set threshold [eco_bits cfg_dll_threshold 4]
set later_q [lindex [eco_bits u_dll/later_q 0] 0]
set earlier_q [lindex [eco_bits u_dll/earlier_q 0] 0]
set move1_q [lindex [eco_bits u_dll/move_q 2] 1]

# The RTL's expressions, state by state
proc eco_field {bits index} {
  set value 0
  for {set i [expr {[llength $bits] - 1}]} {$i >= 0} {incr i -1} {
    set value [expr {($value << 1) | (([lindex $bits $i] >> $index) & 1)}]
  }
  return $value
}
foreach ref {update later earlier_only at_end later_moves at_start} {
  set $ref 0
}
for {set index 0} {$index < $states} {incr index} {
  set bit [expr {1 << $index}]
  set acc [eco_field $accumulator $index]
  if {$acc >= 16} {
    incr acc -32
  }
  set step [expr {(($later_q >> $index) & 1) ? 1 : ((($earlier_q >> $index) & 1) ? -1 : 0)}]
  set sum [expr {$acc + $step}]
  set bound [eco_field $threshold $index]
  if {$bound == 0} {
    set bound 1
  }
  set pos [eco_field $position $index]
  set reach_later [expr {$sum >= $bound}]
  set reach_earlier [expr {$sum <= -$bound}]
  if {[eco_field $state $index] == 4} {
    set update [expr {$update | $bit}]
  }
  if {$reach_later} {
    set later [expr {$later | $bit}]
    if {$pos != 1023} {
      set later_moves [expr {$later_moves | $bit}]
    }
  } elseif {$reach_earlier} {
    set earlier_only [expr {$earlier_only | $bit}]
  }
  if {$pos == 1023} {
    set at_end [expr {$at_end | $bit}]
  }
  if {$pos == 0} {
    set at_start [expr {$at_start | $bit}]
  }
}
set new_move1 [expr {($update & ($earlier_only | ($later & $at_end))) | (~$update & $move1_q & $mask)}]
set old_move1 [expr {($update & $earlier_only & ~$at_start) | (~$update & $move1_q & $mask)}]
if {[dict get $signature [[$move1_d getNet] getName]] != $old_move1} {
  error "ECO: u_dll/move_q\[1\]'s input is not release 1.1's function"
}
if {$new_move1 == $old_move1} {
  error "ECO: the simulated states do not tell the old function from the new one"
}

# Nets that carry the terms, by their signatures
proc eco_find {what value} {
  set found {}
  dict for {name sig} $::signature {
    if {$sig == $value} {
      lappend found $name
    }
  }
  if {$found eq ""} {
    error "ECO: no net carries $what"
  }
  set net [eco_net [lindex [lsort $found] 0]]
  puts "ECO: $what is [$net getName]"
  return $net
}
set not_update_net [eco_find "not UPDATE" [expr {~$update & $mask}]]
set later_net [eco_find "later" $later]
set later_moves_net [eco_find "later and not at 1023" $later_moves]
set earlier_only_net [eco_find "earlier and not later" $earlier_only]
set old_term [expr {$update & ~($earlier_only & ~$at_start)}]
set old_pin ""
foreach iterm [[$move1_driver getInst] getITerms] {
  if {[$iterm isInputSignal] && [dict get $signature [[$iterm getNet] getName]] == $old_term} {
    set old_pin $iterm
  }
}
if {$old_pin eq ""} {
  error "ECO: the input gate of u_dll/move_q\[1\] has no pin for the old term"
}
set old_net [$old_pin getNet]
puts "ECO: old term [$old_net getName] at [[$old_pin getInst] getName]/[[$old_pin getMTerm] getName]"

# Pins of every net before the change, for the list of nets to route again
proc eco_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}

# New cells and nets
set end_net [odb::dbNet_create $block eco_blocked_end_net]
set next_net [odb::dbNet_create $block eco_blocked_next_net]
set end_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor2b_1] eco_blocked_end]
[$end_cell findITerm A] connect $later_moves_net
[$end_cell findITerm B_N] connect $later_net
[$end_cell findITerm Y] connect $end_net
set next_cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor3_1] eco_blocked_next]
[$next_cell findITerm A] connect $earlier_only_net
[$next_cell findITerm B] connect $end_net
[$next_cell findITerm C] connect $not_update_net
[$next_cell findITerm Y] connect $next_net
$old_pin disconnect
$old_pin connect $next_net

# The register's input must now be the new function, and move_q[0]'s the old
set old_move0 [dict get $signature [[$move0_d getNet] getName]]
set signature {}
if {[eco_value [$move1_d getNet]] != $new_move1} {
  error "ECO: u_dll/move_q\[1\]'s new input does not match the RTL"
}
if {[eco_value [$move0_d getNet]] != $old_move0} {
  error "ECO: u_dll/move_q\[0\]'s input changed"
}
puts "ECO: u_dll/move_q\[1\]'s input matches the new RTL in $states states"

# Placement: each new cell takes the place of the fill cell nearest to the
# cells that it joins, in that fill's row and orientation. The rest of the
# site is filled again. A site under another net's Metal1 or Metal2 wire or
# via is passed over, because the router would move that wire to reach the
# new cell's pins (u_finger_mgr/_0540_'s Metal2 jog moved 0.96 um in trial
# eco1).
proc eco_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [eco_centre $move1_driver] centre_x centre_y
set reach [expr {100 * $dbu}]
set touched [list $later_net $later_moves_net $earlier_only_net $not_update_net $old_net]
set wire_boxes {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
      if {abs([$shape xMin] - $centre_x) > $reach || abs([$shape yMin] - $centre_y) > $reach} continue
      lappend wire_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
proc eco_site_is_free {x y width height} {
  foreach box $::wire_boxes {
    lassign $box xl yl xh yh
    if {$xl < $x + $width && $xh > $x && $yl < $y + $height && $yh > $y} {
      return 0
    }
  }
  return 1
}
set removed_fill {}
foreach {cell pins} [list $end_cell [list $later_net $later_moves_net] \
                          $next_cell [list $earlier_only_net $not_update_net $old_net]] {
  set x 0
  set y 0
  set count 0
  foreach net $pins {
    lassign [eco_centre [eco_driver $net]] px py
    incr x $px
    incr y $py
    incr count
  }
  lassign [eco_centre $move1_driver] px py
  set x [expr {($x + $px) / ($count + 1)}]
  set y [expr {($y + $py) / ($count + 1)}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill_* [$master getName]] || [$master getWidth] < [[$cell getMaster] getWidth]} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[eco_site_is_free [$box xMin] [$box yMin] [[$cell getMaster] getWidth] [$box getDY]]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    error "ECO: no free fill site for [$cell getName] within [expr {$reach / $dbu}] um"
  }
  set location [$best getLocation]
  set orient [$best getOrient]
  lappend removed_fill [$best getName]
  puts "ECO: [$cell getName] in place of [$best getName] ([[$best getMaster] getName]) at ([format %.2f [expr {[lindex $location 0] / double($dbu)}]] [format %.2f [expr {[lindex $location 1] / double($dbu)}]]), [format %.1f [expr {$best_distance / double($dbu)}]] um from the centre of its nets"
  odb::dbInst_destroy $best
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
}
puts "ECO: fill removed: [join $removed_fill { }]"
set before_fill [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
filler_placement $::env(FILL_CELLS)
set after_fill [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "ECO: [expr {$after_fill - $before_fill}] fill cells put back"
check_placement -verbose
global_connect

# Routing: the nets whose pins changed lose their wires and are routed again
set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net]} {
    lappend dirty $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "ECO: nets routed again: [join [lsort $dirty] { }]"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion
source $::env(PROJECT)/flow/common/cut_spacing.tcl
cut_spacing_widen
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_blocked_drc.rpt -verbose 1
cut_spacing_restore
if {[check_antennas]} {
  error "ECO: antenna violation after routing"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The change list, for the run record and the picture
set changes [open $::env(RESULTS_DIR)/eco_changes.txt w]
foreach cell [list $end_cell $next_cell] {
  puts $changes "cell [$cell getName] [[$cell getMaster] getName]"
}
foreach name [lsort $dirty] {
  puts $changes "net $name"
}
foreach name $removed_fill {
  puts $changes "fill_removed $name"
}
close $changes
