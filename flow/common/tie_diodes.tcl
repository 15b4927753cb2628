# Antenna diodes on tied SRAM inputs
#
# The SRAMs' unused inputs (BIST port, bit masks, A_DLY/B_DLY) are driven by
# tie cells. A tie cell's output diffusion is 0.10 to 0.13 um2 (sg13g2_tielo,
# sg13g2_tiehi), below the 0.16 um2 that the kit's antenna deck counts as a
# diode, so such an input has no protection on any layer: its gate carries the
# SRAM's own wire behind the pin and all of the tie net's wire. In run rel6
# the slice's strict antenna check read 248.5 (bar 220) at the gate behind
# u_dump/u_profile/u_mem/A_BIST_ADDR[5], on a tie net of 14 um of Metal2 and
# 12 um of Metal3, while OpenROAD's check_antennas, which counts the tie's
# diffusion, read 13. Each tie cell that drives an SRAM input therefore gets
# an sg13g2_antennanp (0.43 to 1.41 um2 of diffusion) beside it in its own
# row, so that the router joins the diode on the lowest metals, before the
# layers that reach the SRAM pin.
#
# Sourced by flow/mps_slice/antennas.tcl and flow/mps_top/antennas.tcl before
# their detailed_placement.
set tie_block [ord::get_db_block]
set tie_diode [[ord::get_db] findMaster sg13g2_antennanp]
set tie_count 0
foreach tie [$tie_block getInsts] {
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
  foreach iterm [$tie getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set to_sram 0
    foreach load [$net getITerms] {
      if {[string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]]} { set to_sram 1 }
    }
    if {!$to_sram} continue
    set box [$tie getBBox]
    set inst [odb::dbInst_create $tie_block $tie_diode "tie_diode_$tie_count"]
    [$inst findITerm A] connect $net
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    incr tie_count
  }
}
puts "Tie diodes at SRAM inputs: $tie_count"
