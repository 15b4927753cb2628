# Antenna diodes at the slice edges
#
# The slice's abstract gives each input pin the gate area behind it, but not
# the slice's own wire from the pin to that gate, so each slice input gets a
# diode beside its pin before global routing, and each gate that a slice
# output drives gets one beside it. A gate's diode goes into the gate's own
# row: one a row away was joined over Metal4 and left the gate's Metal3 wire
# unprotected (run pass4-clean).
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "mps_slice"} continue
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set targets [list [list [$box xMin] [expr {[$box yMin] - 4000}]]]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [[$load getInst] getBBox]
          lappend targets [list [$box xMax] [$box yMin]]
        }
      }
    }
    foreach target $targets {
      set inst [odb::dbInst_create $block $diode "slice_diode_$count"]
      [$inst findITerm A] connect $net
      $inst setLocation {*}$target
      $inst setPlacementStatus PLACED
      incr count
    }
  }
}
puts "Slice edge diodes: $count"
global_connect
detailed_placement
check_placement -verbose
