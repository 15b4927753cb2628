# Antenna diodes at the slice edges
#
# The slice's abstract gives each input pin the gate area behind it, but not
# the slice's own wire from the pin to that gate, so each slice input gets a
# diode beside its pin before global routing, and each gate that a slice
# output drives gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "mps_slice"} continue
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set targets [list [$iterm getBBox]]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets [[$load getInst] getBBox]
        }
      }
    }
    foreach box $targets {
      set inst [odb::dbInst_create $block $diode "slice_diode_$count"]
      [$inst findITerm A] connect $net
      $inst setLocation [$box xMin] [expr {[$box yMin] - 4000}]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
}
puts "Slice edge diodes: $count"
global_connect
detailed_placement
check_placement -verbose
