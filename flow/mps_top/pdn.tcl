# Top power grid
#
# Cells get Metal1 rails, TopMetal1 straps and TopMetal2 straps, which are the
# top's supply pins. The TopMetal2 straps run out to the outline, so that the
# chip's straps can join them at the edge past the abstract's obstruction.
# Each slice's supply pins are its TopMetal1 straps, which
# the top's TopMetal2 straps cross and join. The SRAMs get Metal5 straps across
# their Metal4 supply pins, as in the slice.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slices
define_pdn_grid -macro -name slice -cells mps_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# SRAMs
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match RM_* [$master getName]]} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
