# Macro clock pins on the register tree
#
# The tree builder gives macros a tree of their own, balanced only coarsely
# against the registers. We take every SRAM clock pin off its net before the
# tree is built (PRE_CTS_TCL) and, once it is built, give each pin a buffer of
# its own beside the leaf buffer of the registers that take its read data (or,
# for a write-only port, of the registers that drive its inputs). The SRAM then sees the clock in the same
# cycle phase as the registers it talks to, or slightly ahead of them where
# those registers sit behind a clock gate.

# Instances by name. Tcl sorts odb handles by their text, which holds the
# object's address, so an order taken from them changes from one run to the
# next wherever the heap does.
proc macro_clock_by_name {insts} {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# Registers on the far side of a macro port's data pins, through buffers
proc macro_clock_registers {inst port} {
  set found {}
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${port}_* $pin] || [string match *BIST* $pin] || [string match *CLK* $pin]} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend inputs $iterm
    }
  }

  # Read data into registers
  set frontier {}
  foreach iterm $outputs {
    lappend frontier [$iterm getNet]
  }
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {$load_inst eq $inst} continue
        set clock_pin [$load_inst findITerm CLK]
        if {$clock_pin ne "NULL" && ![[$load_inst getMaster] isBlock]} {
          lappend found $load_inst
          continue
        }
        if {[string match sg13g2_buf* [[$load_inst getMaster] getName]]} {
          lappend next [[$load_inst findITerm X] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] > 0} {
    return [macro_clock_by_name $found]
  }

  # Write-only port: registers that drive it
  foreach iterm $inputs {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} break
      if {[$driver findITerm CLK] ne "NULL"} {
        lappend found $driver
        break
      }
      if {![string match sg13g2_buf* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return [macro_clock_by_name $found]
}

# Before the tree: take the SRAM clock pins off their nets
proc macro_clock_detach {} {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
    foreach port {A B} {
      set iterm [$inst findITerm ${port}_CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] == 0} {
        error "[$inst getName]/${port}_CLK is not on a clock port's net"
      }
      set registers [macro_clock_registers $inst $port]
      if {[llength $registers] == 0} {
        error "[$inst getName] port $port has no register on its data pins"
      }
      $iterm disconnect
      lappend ::macro_clock_pins [list $inst $port $registers]
      puts [format "Macro clock: %s/%s_CLK off %s (%d registers on its data)" \
        [$inst getName] $port [$net getName] [llength $registers]]
    }
  }
}

# The clock net nearest a register with no clock gate between it and the root.
# A register behind a gate gives the net at the gate's clock input, because a
# macro hung below the gate would lose the clock whenever the gate is off.
proc macro_clock_free_net {register} {
  set net [[$register findITerm CLK] getNet]
  set free $net
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $free
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
      set free $net
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "no clock port above [$register getName]"
}

proc macro_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A buffer of the type of sibling on net, beside the macro's clock pin
proc macro_clock_buffer_on {net sibling inst port} {
  set block [ord::get_db_block]
  set name "macro_clock_[string map {/ _} [$inst getName]]_$port"
  set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
  set chosen [odb::dbNet_create $block ${name}_net]
  $chosen setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $chosen
  set pin_box [[$inst findITerm ${port}_CLK] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "Macro clock: $name added on [$net getName] beside [$sibling getName]"
  return $chosen
}

# A buffer on the leaf's parent net, or the leaf itself, if either has room
proc macro_clock_on_leaf {leaf inst port max_fanout} {
  set driver [macro_clock_driver $leaf]
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 < $max_fanout} {
      return [macro_clock_buffer_on $parent $driver $inst $port]
    }
  }
  if {[llength [$leaf getITerms]] - 1 < $max_fanout} {
    return $leaf
  }
  return ""
}

# A buffer on the nearest net above the leaf's parent that has room
proc macro_clock_above {leaf inst port max_fanout} {
  set net $leaf
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [macro_clock_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$depth > 0 && [llength [$net getITerms]] - 1 < $max_fanout} {
      return [macro_clock_buffer_on $net $driver $inst $port]
    }
  }
  return ""
}

# After the tree: each pin beside its registers' commonest free clock net
proc macro_clock_attach {max_fanout} {
  foreach entry $::macro_clock_pins {
    lassign $entry inst port registers
    set counts {}
    foreach register $registers {
      if {[[$register findITerm CLK] getNet] eq "NULL"} continue
      dict incr counts [[macro_clock_free_net $register] getName]
    }
    # Most registers first, and the net's name between equals
    set choices [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
    set block [ord::get_db_block]

    # A buffer of the leaf's own type beside the leaf's driver, so that the
    # macro's clock pin, a large load, does not slow the registers' edge;
    # failing that, the leaf itself. Where both are full, the next leaf in
    # that order, and after the last, the nets above the first leaf, nearest
    # first (run rel8's top found both full at u_profile_sum/u_cprofile/u_mem
    # and stopped).
    set chosen ""
    foreach {name count} $choices {
      set chosen [macro_clock_on_leaf [$block findNet $name] $inst $port $max_fanout]
      if {$chosen ne ""} break
    }
    if {$chosen eq ""} {
      set chosen [macro_clock_above [$block findNet [lindex $choices 0]] $inst $port $max_fanout]
    }
    if {$chosen eq ""} {
      error "no room on the clock tree for [$inst getName]/${port}_CLK"
    }

    [$inst findITerm ${port}_CLK] connect $chosen
    puts [format "Macro clock: %s/%s_CLK on %s" [$inst getName] $port [$chosen getName]]
  }
}
