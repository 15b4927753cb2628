name,figure,value
mps_slice,bench_search_cycles,4096
mps_slice,bench_search_passes,8
mps_slice,cell_area_um2,651918
mps_slice,core_area_um2,1.82881e+06
mps_slice,die_area_um2,1.88845e+06
mps_slice,excepted_endpoints,68
mps_slice,exceptions,6
mps_slice,hold_slack_ns,0.030522
mps_slice,max_delays_ns,8.68
mps_slice,period_ns,8.68
mps_slice,power_mw,38.7319
mps_slice,setup_slack_ns,0.414765
mps_slice,synth_cells,23565
mps_slice,timed_endpoints,33662
mps_slice,wire_length_um,1.60745e+06
mps_top,bench_search_cycles,4096
mps_top,bench_search_passes,8
mps_top,cell_area_um2,481847
mps_top,core_area_um2,8.94703e+06
mps_top,die_area_um2,9.20102e+06
mps_top,excepted_endpoints,5182
mps_top,exceptions,6
mps_top,hold_slack_ns,0.023066
mps_top,max_delays_ns,8.68
mps_top,period_ns,8.68
mps_top,power_mw,191.979
mps_top,search_cycles_per_pass,512
mps_top,setup_slack_ns,0.853716
mps_top,synth_cells,19262
mps_top,timed_endpoints,20780
mps_top,wire_length_um,2.41082e+06
