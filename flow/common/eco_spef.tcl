# Corner parasitics for the sign-off ECO (flow/common/eco_extract.tcl and
# flow/common/eco.tcl)
#
# The kit's extraction rules are nominal only, and sign-off takes their
# capacitance times 1.12 at its slow corner and times 0.88 at its fast corner.
# The ECO read the nominal figure at both, so at the top its setup repair
# stopped at +0.75 ns where sign-off read +0.279 ns on the same wires (a top
# build of commit 9aef476). With ECO_SLOW_CAP_FACTOR and ECO_FAST_CAP_FACTOR
# set, each corner of the ECO reads its own copy of the SPEF with the wire
# capacitance scaled by its factor; with neither set, both corners read the
# nominal SPEF, as before.

proc eco_cap_factor {corner} {
  set var ECO_[string toupper $corner]_CAP_FACTOR
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    return $::env($var)
  }
  return ""
}

# Extract the current wires and write STEM.spef (nominal) and, for each corner
# with a factor, STEM_CORNER.spef
proc eco_write_spefs {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    set factor [eco_cap_factor $corner]
    if {$factor eq ""} continue
    # A fresh extraction, so that each copy scales the nominal figures
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    puts "ECO parasitics: $corner corner reads ${stem}_$corner.spef, wire capacitance times $factor"
  }
}

proc eco_read_spefs {stem} {
  if {[eco_cap_factor slow] eq "" && [eco_cap_factor fast] eq ""} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
    return
  }
  foreach corner {slow fast} {
    set file $::env(RESULTS_DIR)/$stem.spef
    if {[eco_cap_factor $corner] ne ""} {
      set file $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
    read_spef -corner $corner $file
  }
}
