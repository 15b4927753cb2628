# Top floorplan settings, shared by the floorplan and pin scripts

# The one placed instance of a macro whose name ends with the wrapper's path
proc top_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {. /} [$inst getName]]
    if {[string match $wrapper $name] || [string match */$wrapper/u_mem $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro for $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Pin names whose bus name (the name less its index) matches one of the patterns
proc top_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      regsub {\[[0-9]+\]$} [$bterm getName] {} bus
      if {[string match $pattern $bus]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}
