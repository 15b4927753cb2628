# Checks of a placed block, run by CI through ORFS's run target
#
# The block's own SDC is read again, not the copy that ORFS wrote, so that a
# name that matches nothing shows as a warning in this log (the Makefile fails
# on it). Unconstrained endpoints, illegal placement of cells or macros and an
# unconnected supply fail here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set faults {}

# Constraints
puts "\n== check_setup"
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set stream [open $setup_report]
set report [read $stream]
close $stream
puts $report
foreach line [split $report "\n"] {
  if {[string match Warning:* $line]} {
    lappend faults [string range $line 9 end]
  }
}

# Placement
puts "\n== check_placement"
if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$other getName] > $name && [$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] &&
        [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
puts "\n== check_power_grid"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend faults "check_power_grid [$net getName]: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Timing at the slow corner
puts "\n== timing"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3

puts ""
foreach fault $faults {
  puts "FLOW CHECK FAIL: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "FLOW CHECK PASS: [llength $macros] macros, constraints, placement and supplies"
