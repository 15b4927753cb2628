# Antenna ratios inside a block behind each of its input pins
#
# openroad -exit scripts/antenna_inner.tcl >LOG, with DB in the environment;
# scripts/antenna_inner.py reads the log.
read_db $::env(DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  puts "PIN [$bterm getName]"
  check_antennas -net [$net getName] -verbose
}
