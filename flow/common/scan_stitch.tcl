# Scan chains
#
# Stitched by location once the cells have a first place (POST_GLOBAL_PLACE_SKIP_IO_TCL).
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
dict for {clock indexes} $chains {
  if {![dict exists $flops $clock]} {
    error "no scan flop on $clock"
  }

  # vertical strips, one a chain
  set members [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}
  }}} [dict get $flops $clock]]
  set count [llength $members]
  set strips [llength $indexes]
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
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $ranked]] {
      lappend order [lindex $item 2]
    }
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

    # The last flop drives scan_out in place of the RTL's tie cell
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $port connect $previous
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
    puts "Scan chain $index on $clock: [llength $placed] flops"
  }
}
