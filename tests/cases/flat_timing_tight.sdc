# Bad input for the flat timing check: the core clock at half its period
set tight_period [expr {[get_property [get_clocks clk_core] period] / 2}]
create_clock -name clk_core -period $tight_period [get_ports clk_core]
