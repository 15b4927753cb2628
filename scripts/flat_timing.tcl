# Flat timing of the top and its four slices, one mode and corner a session
#
# Run by scripts/flat_timing.py, which reads the "flat:" lines that this
# session prints and fails on any that is missing.
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design mps_top

foreach name $slices {
  set found [get_cells $name]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "mps_slice"} {
    error "$name is no instance of mps_slice"
  }
}

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach name $slices {
  read_spef -path $name $::env(FLAT_SLICE_SPEF)
}

# Constraints
#
# The SDC's port budgets measure the clock arrival at the registers, so a
# routed design must say that its tree is built before the SDC is read.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# The top's SDC sees each slice as its timing view, which leaves out the
# slice's own crossings. We restate the crossing bound of the slice's SDC for
# every instance, or the Gray count would be timed as a single-cycle path.
foreach name $slices {
  set sync_inputs [get_pins $name/*sync_stage1*/D]
  if {[llength $sync_inputs] == 0} {
    error "no synchronizer inputs in $name"
  }
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_sample] -to $sync_inputs
  set_false_path -hold -from [get_clocks clk_sample] -to $sync_inputs
}

foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}

foreach clock [all_clocks] {
  puts [format "flat: period %s %.3f" [get_name $clock] [get_property $clock period]]
}

# Annotation
#
# Only a driver without loads may stay without parasitics (unused SRAM
# outputs). Anything else means that a SPEF did not match its level.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set first ""
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  # A pin without a net comes back as NULL, not as an empty list
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set others [llength [get_ports -quiet -of_objects $net]]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne [get_full_name $pin]} { incr others }
  }
  if {$others > 0} {
    incr loaded
    if {$first eq ""} { set first $name }
  }
}
puts "flat: unannotated $loaded $first"

# Slack
#
# Setup counts at the slow corner only, hold at both. The figures include
# recovery and removal.
set boundary [get_pins -of_objects [get_cells $slices]]
set checks {hold min}
if {$corner eq "slow"} {
  set checks {setup max hold min}
}
foreach {check side} $checks {
  puts [format "flat: %s %.4f" $check [worst_slack -$side]]
  # The body runs inside a proc that catches its errors, so it names globals
  with_output_to_variable summary {
    report_checks -through $::boundary -path_delay $::side -group_path_count 10 -sort_by_slack -format summary -digits 4
  }
  foreach line [split $summary "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)\s*$} $line -> start end slack]} {
      puts "flat: path $check $slack $start $end"
    } elseif {[string trim $line] ne "" && ![regexp {^(Startpoint\s+Endpoint\s+Slack|-+)\s*$} $line]} {
      puts "flat: unparsed $line"
    }
  }
  report_checks -through $boundary -path_delay $side -group_path_count 10 -sort_by_slack \
    -format full_clock -fields {slew capacitance} > $out.$check.rpt
}

puts "flat: done"
