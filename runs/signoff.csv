name,figure,value
ibfb,bench_kick_latency_cycles,15
ibfb,bench_kick_slices_per_turn,1024
ibfb,cell_area_um2,529899
ibfb,core_area_um2,1.33057e+06
ibfb,die_area_um2,1.46313e+06
ibfb,excepted_endpoints,10028
ibfb,exceptions,10
ibfb,hold_slack_ns,0.1098
ibfb,max_delays_ns,46.944
ibfb,period_ns,6.944
ibfb,power_mw,30.0259
ibfb,setup_slack_ns,0.427808
ibfb,synth_cells,25648
ibfb,timed_endpoints,23276
ibfb,wire_length_um,1.64806e+06
