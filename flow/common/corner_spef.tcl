# Parasitics of a routed block at each sign-off corner
#
# The kit's extraction rules hold one model, and sign-off reads their wire
# capacitance times ECO_SLOW_CAP_FACTOR at its slow corner and times
# ECO_FAST_CAP_FACTOR at its fast corner, as the ECO does. Each corner's SPEF
# comes from a fresh extraction scaled by its factor; the typical corner's is
# the nominal extraction.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
load_design $stage.odb $stage.sdc
source [file dirname [info script]]/eco_spef.tcl

foreach corner {slow typ fast} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set factor [expr {$corner eq "typ" ? "" : [eco_cap_factor $corner]}]
  if {$corner ne "typ" && $factor eq ""} {
    error "ECO_[string toupper $corner]_CAP_FACTOR is not set"
  }
  if {$factor ne ""} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
  }
  write_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
  puts "Corner parasitics: ${stage}_$corner.spef, wire capacitance times [expr {$factor eq "" ? 1.0 : $factor}]"
}
