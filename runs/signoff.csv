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
ibfb_eco1,bench_kick_latency_cycles,15
ibfb_eco1,bench_kick_slices_per_turn,1024
ibfb_eco1,cell_area_um2,537445
ibfb_eco1,core_area_um2,1.33057e+06
ibfb_eco1,die_area_um2,1.46313e+06
ibfb_eco1,excepted_endpoints,10224
ibfb_eco1,exceptions,10
ibfb_eco1,hold_slack_ns,0.124107
ibfb_eco1,max_delays_ns,46.944
ibfb_eco1,period_ns,6.944
ibfb_eco1,power_mw,30.4159
ibfb_eco1,setup_slack_ns,0.427815
ibfb_eco1,synth_cells,26053
ibfb_eco1,timed_endpoints,23603
ibfb_eco1,wire_length_um,1.71534e+06
ibfb_eco2,bench_kick_latency_cycles,15
ibfb_eco2,bench_kick_slices_per_turn,1024
ibfb_eco2,cell_area_um2,553067
ibfb_eco2,core_area_um2,1.33057e+06
ibfb_eco2,die_area_um2,1.46313e+06
ibfb_eco2,excepted_endpoints,10224
ibfb_eco2,exceptions,10
ibfb_eco2,hold_slack_ns,0.124107
ibfb_eco2,max_delays_ns,46.944
ibfb_eco2,period_ns,6.944
ibfb_eco2,power_mw,30.4236
ibfb_eco2,setup_slack_ns,0.424315
ibfb_eco2,synth_cells,26053
ibfb_eco2,timed_endpoints,23603
ibfb_eco2,wire_length_um,1.72499e+06
ibfb_eco3,bench_kick_latency_cycles,15
ibfb_eco3,bench_kick_slices_per_turn,1024
ibfb_eco3,cell_area_um2,553067
ibfb_eco3,core_area_um2,1.33057e+06
ibfb_eco3,die_area_um2,1.46313e+06
ibfb_eco3,excepted_endpoints,10224
ibfb_eco3,exceptions,10
ibfb_eco3,hold_slack_ns,0.124107
ibfb_eco3,max_delays_ns,46.944
ibfb_eco3,period_ns,6.944
ibfb_eco3,power_mw,30.4237
ibfb_eco3,setup_slack_ns,0.424315
ibfb_eco3,synth_cells,26030
ibfb_eco3,timed_endpoints,23603
ibfb_eco3,wire_length_um,1.72575e+06
ibfb_eco4,bench_kick_latency_cycles,15
ibfb_eco4,bench_kick_slices_per_turn,1024
ibfb_eco4,cell_area_um2,553067
ibfb_eco4,core_area_um2,1.33057e+06
ibfb_eco4,die_area_um2,1.46313e+06
ibfb_eco4,excepted_endpoints,10218
ibfb_eco4,exceptions,10
ibfb_eco4,hold_slack_ns,0.124107
ibfb_eco4,max_delays_ns,46.944
ibfb_eco4,period_ns,6.944
ibfb_eco4,power_mw,30.4237
ibfb_eco4,setup_slack_ns,0.424315
ibfb_eco4,synth_cells,26029
ibfb_eco4,timed_endpoints,23603
ibfb_eco4,wire_length_um,1.72572e+06
ibfb_f160,bench_kick_latency_cycles,15
ibfb_f160,bench_kick_slices_per_turn,1024
ibfb_f160,cell_area_um2,563346
ibfb_f160,core_area_um2,1.38357e+06
ibfb_f160,die_area_um2,1.51837e+06
ibfb_f160,excepted_endpoints,10216
ibfb_f160,exceptions,10
ibfb_f160,hold_slack_ns,0.105553
ibfb_f160,max_delays_ns,46.25
ibfb_f160,period_ns,6.25
ibfb_f160,power_mw,34.2406
ibfb_f160,setup_slack_ns,0.250316
ibfb_f160,synth_cells,26374
ibfb_f160,timed_endpoints,23602
ibfb_f160,wire_length_um,1.75411e+06
ibfb_lp,bench_kick_latency_cycles,15
ibfb_lp,bench_kick_slices_per_turn,1024
ibfb_lp,cell_area_um2,560831
ibfb_lp,core_area_um2,1.38357e+06
ibfb_lp,die_area_um2,1.51837e+06
ibfb_lp,excepted_endpoints,10254
ibfb_lp,exceptions,10
ibfb_lp,hold_slack_ns,0.099057
ibfb_lp,max_delays_ns,46.944
ibfb_lp,period_ns,6.944
ibfb_lp,power_mw,25.8999
ibfb_lp,setup_slack_ns,0.6746
ibfb_lp,synth_cells,25944
ibfb_lp,timed_endpoints,23760
ibfb_lp,wire_length_um,1.78488e+06
ibfb_m4,bench_kick_latency_cycles,14
ibfb_m4,bench_kick_slices_per_turn,1024
ibfb_m4,cell_area_um2,456585
ibfb_m4,core_area_um2,1.11352e+06
ibfb_m4,die_area_um2,1.2349e+06
ibfb_m4,excepted_endpoints,8254
ibfb_m4,exceptions,10
ibfb_m4,hold_slack_ns,0.119968
ibfb_m4,max_delays_ns,46.944
ibfb_m4,period_ns,6.944
ibfb_m4,power_mw,24.4833
ibfb_m4,setup_slack_ns,0.311901
ibfb_m4,synth_cells,21407
ibfb_m4,timed_endpoints,19197
ibfb_m4,wire_length_um,1.44611e+06
