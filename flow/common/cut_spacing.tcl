# Cut spacing margin for the detailed router
#
# The kit's LEF lets cuts of Via1 to Via4 stand 0.22 um apart, and the kit's
# DRC deck agrees, but the kit's Magic input rules grow each cut by 0.11 um to
# merge via arrays, so two cuts of different nets at exactly 0.22 um merge into
# one contact and sign-off's LVS reads a short (run rel2: two Via1 cuts on pins
# B and C of u_corr_array/g_corr[15].u_corr/_452_, sg13g2_nor3_1, 0.41 um
# apart). The router therefore works to 0.23 um between such cuts. The limit
# is put back before the database is written, so the database keeps the kit's
# rules.
#   cut_spacing_widen    before detailed_route
#   cut_spacing_restore  before write_db
set ::cut_spacing_layers {Via1 Via2 Via3 Via4}
set ::cut_spacing_kit 220
set ::cut_spacing_route 230

proc cut_spacing_rules {} {
  set rules {}
  foreach name $::cut_spacing_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rule [$layer getV54SpacingRules] {
      lappend rules $rule
    }
  }
  return $rules
}

proc cut_spacing_widen {} {
  set changed 0
  foreach rule [cut_spacing_rules] {
    if {[$rule getSpacing] == $::cut_spacing_kit} {
      $rule setSpacing $::cut_spacing_route
      incr changed
    }
  }
  if {$changed != [llength $::cut_spacing_layers]} {
    error "cut spacing: $changed rules at $::cut_spacing_kit found, not [llength $::cut_spacing_layers]"
  }
  puts "Cut spacing: $changed rules from $::cut_spacing_kit to $::cut_spacing_route for routing"
}

proc cut_spacing_restore {} {
  set changed 0
  foreach rule [cut_spacing_rules] {
    if {[$rule getSpacing] == $::cut_spacing_route} {
      $rule setSpacing $::cut_spacing_kit
      incr changed
    }
  }
  puts "Cut spacing: $changed rules back at the kit's $::cut_spacing_kit"
}
