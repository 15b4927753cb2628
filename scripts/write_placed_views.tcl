# Netlist and estimated parasitics of a placed block, for flat timing before sign-off
read_db $::env(PLACED_DB)
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

write_verilog $::env(PLACED_OUT).v
estimate_parasitics -placement -spef_file $::env(PLACED_OUT).spef
