# Slice floorplan settings, shared by the floorplan, pin and grid scripts

# read channel between the two banks, pin faces to pin faces
set ::slice_channel 60.0

# south-edge pin range, west of u_profile
set ::slice_pins_west 10.08
set ::slice_pins_east 440.0

# The one placed instance of a macro whose name ends with the wrapper's path
# (u_chipbuf/u_bank0/u_mem for u_bank0). Synthesis may write the hierarchy with
# either divider.
proc slice_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {. /} [$inst getName]]
    if {[string match */$wrapper/u_mem $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro behind $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}
