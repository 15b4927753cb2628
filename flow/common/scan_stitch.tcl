# Scan chains
#
# Stitched by location once the cells have a first place
# (POST_GLOBAL_PLACE_SKIP_IO_TCL), so that the placer sees the chains, and
# stitched again after global placement (POST_GLOBAL_PLACE_TCL), when every
# flop is near its final place.
# SCAN_CHAINS lists each chain as INDEX:CLOCK. A chain holds the scan flops of
# one clock only, so no lockup latches are needed, and the flops of a clock are
# shared out over its chains in vertical strips, each run as a snake from south
# to north. The chain's scan_in and scan_out ports come from the RTL, where the
# outputs are tied low.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {20 * $dbu}]

# The clock port behind a clock pin, through clock gates and buffers
proc scan_clock_of {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc scan_net_of {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL"} {
    error "scan port $bterm_name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return $net
}

# Flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [scan_clock_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  dict lappend flops $clock $inst
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] index clock
  dict lappend chains $clock $index
}

set scan_enable [scan_net_of $block scan_en]

# Island box and mouth, in database units, from the floorplan
set island_box ""
set island_mouth ""
set property [odb::dbStringProperty_find $block scan_island]
if {$property ne "NULL"} {
  lassign [$property getValue] island_box island_mouth
}
dict for {clock indexes} $chains {
  if {![dict exists $flops $clock]} {
    error "no scan flop on $clock"
  }

  # Flops in an island (a channel walled off by macros, which the floorplan
  # names) form one loop entered and left at the island's mouth. Chained in
  # with the strips, they would cross the macros wherever a strip meets them.
  set island {}
  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getOrigin] x y
    if {$island_box ne "" && $x >= [lindex $island_box 0] && $y >= [lindex $island_box 1] &&
        $x <= [lindex $island_box 2] && $y <= [lindex $island_box 3]} {
      lappend island $inst
    } else {
      lappend members $inst
    }
  }

  # vertical strips, one a chain
  set members [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}
  }}} $members]
  set count [llength $members]
  set strips [llength $indexes]
  set orders {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set ranked {}
    foreach inst [lrange $members $first $last] {
      lassign [$inst getOrigin] x y
      set row [expr {$y / $band}]
      lappend ranked [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    # lsort is stable, so the last sort is the first key: band, then x
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
      lappend order [lindex $item 2]
    }
    lappend orders $order
  }

  # The island loop runs west along its lower half and back east along its
  # upper half, spliced in after the strip flop nearest the mouth
  if {[llength $island] > 0} {
    set middle [expr {([lindex $island_box 1] + [lindex $island_box 3]) / 2}]
    set lower {}
    set upper {}
    foreach inst $island {
      lassign [$inst getOrigin] x y
      if {$y < $middle} {
        lappend lower [list $x $inst]
      } else {
        lappend upper [list $x $inst]
      }
    }
    set loop {}
    foreach item [lsort -integer -decreasing -index 0 $lower] {
      lappend loop [lindex $item 1]
    }
    foreach item [lsort -integer -index 0 $upper] {
      lappend loop [lindex $item 1]
    }
    lassign $island_mouth mouth_x mouth_y
    set best ""
    for {set strip 0} {$strip < $strips} {incr strip} {
      set position 0
      foreach inst [lindex $orders $strip] {
        lassign [$inst getOrigin] x y
        set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $strip $position]
        }
        incr position
      }
    }
    # A clock whose flops all lie in the island gets the loop as its chain
    if {$best eq ""} {
      set best [list 0 0 -1]
    }
    lassign $best distance strip position
    lset orders $strip [linsert [lindex $orders $strip] [expr {$position + 1}] {*}$loop]
    puts "Scan island on $clock: [llength $loop] flops after strip $strip position $position"
  }

  for {set strip 0} {$strip < $strips} {incr strip} {
    set order [lindex $orders $strip]
    # Keep the stages of each synchronizer bit together, and end no chain on a
    # first stage, whose output must reach only its second stage.
    set placed {}
    foreach inst $order {
      set name [$inst getName]
      if {[string match *sync_out* $name]} {
        set stage1 [$block findInst [string map {sync_out sync_stage1} $name]]
        if {$stage1 ne "NULL" && [lsearch -exact $order $stage1] >= 0} continue
      }
      lappend placed $inst
      if {[string match *sync_stage1* $name]} {
        set stage2 [$block findInst [string map {sync_stage1 sync_out} $name]]
        if {$stage2 ne "NULL" && [lsearch -exact $order $stage2] >= 0} {
          lappend placed $stage2
        }
      }
    }
    if {[string match *sync_stage1* [[lindex $placed end] getName]]} {
      set placed [linsert [lrange $placed 0 end-1] end-1 [lindex $placed end]]
    }

    # stitch
    set index [lindex $indexes $strip]
    set previous [scan_net_of $block "scan_in\[$index\]"]

    # Behind a port buffer the chain starts at the buffer's output
    set loads [$previous getITerms]
    if {[llength $loads] == 1} {
      set port_buffer [[lindex $loads 0] getInst]
      if {[string match sg13g2_buf* [[$port_buffer getMaster] getName]]} {
        set previous [[$port_buffer findITerm X] getNet]
      }
    }
    foreach inst $placed {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
        $output connect $previous
      }
    }

    # The last flop drives scan_out in place of the RTL's tie cell, or, once
    # the placer has buffered the port, drives that port buffer.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    set port_buffer ""
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $iterm disconnect
        odb::dbInst_destroy $inst
      } elseif {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set port_buffer $inst
      }
    }
    if {$port_buffer ne ""} {
      [$port_buffer findITerm A] connect $previous
    } else {
      $port disconnect
      $port connect $previous
      if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
        odb::dbNet_destroy $tied
      }
    }
    puts "Scan chain $index on $clock: [llength $placed] flops"
  }
}
