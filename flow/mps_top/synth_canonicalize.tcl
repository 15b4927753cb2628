# Keep the top's state machines in their RTL encoding
#
# Yosys recoded the enumerated state registers (u_peak_select/state_q from 3
# bits to 5, u_scheduler/slot_state likewise), and sign-off's comparison of the
# final netlist with the RTL then matched neither those registers nor most of
# what they feed (940 of 3,672 registers, run pass3).
setattr -set fsm_encoding "\"none\"" w:*
