# Antenna diodes at the slice inputs
#
# A slice input's wire may run on the pin's layer a long way into the slice
# before it climbs to a gate (smp_i[7]: 1.5 mm of Metal2 from the south edge,
# joined to its buffer only over Metal4, run rel2). The slice alone sees no
# gate on that Metal2, but in the top the strip's wire joins it on the pin's
# layer, and the strip's gates then carry it (a ratio of 1,675.7 at
# load_slew13535 in the top's strict check, run rel2). Each input therefore gets
# a diode in the first row beside its pin before global routing, so that the
# router joins it to the pin's wire on the lowest metals. Clock inputs are left
# out: their nets end at the tree's root beside the pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 4000, [$box yMin]))}]
  set inst [odb::dbInst_create $block $diode "input_diode_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}
puts "Slice input diodes: $count"
global_connect
detailed_placement
check_placement -verbose
