name,figure,value
mps_slice,bench_search_cycles,4096
mps_slice,bench_search_passes,8
mps_slice,cell_area_um2,650903
mps_slice,core_area_um2,1.82881e+06
mps_slice,die_area_um2,1.88845e+06
mps_slice,excepted_endpoints,68
mps_slice,exceptions,6
mps_slice,hold_slack_ns,0.029055
mps_slice,max_delays_ns,8.68
mps_slice,period_ns,8.68
mps_slice,power_mw,38.6797
mps_slice,setup_slack_ns,0.404969
mps_slice,synth_cells,23565
mps_slice,timed_endpoints,33662
mps_slice,wire_length_um,1.60513e+06
