# The worst setup and hold paths through each cell that the ECO added, on
# sign-off's parasitics and effective SDC of one mode and corner
# openroad -exit -no_init, with ECO_LIBS, ECO_DB, ECO_SPEF, ECO_SDC and
# ECO_CHANGES (eco_changes.txt of the ECO stage) set
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)

set stream [open $::env(ECO_CHANGES)]
set cells {}
foreach line [split [read $stream] \n] {
  if {[lindex $line 0] eq "cell"} {
    lappend cells [lindex $line 1]
  }
}
close $stream
if {$cells eq ""} {
  error "no ECO cell in $::env(ECO_CHANGES)"
}

foreach cell $cells {
  foreach delay {max min} {
    puts "ECO path: [string map {max setup min hold} $delay] through $cell"
    report_checks -path_delay $delay -through [get_pins $cell/Y] -format full_clock_expanded -fields {fanout cap slew} -digits 3
  }
}
