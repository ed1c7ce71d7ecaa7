name,figure,value
aradec_core,bench_frame_cycles,1293
aradec_core,bench_iteration_cycles,398
aradec_core,bench_mbist_cycles,10332
aradec_core,bench_steady_from_ns,168370
aradec_core,bench_steady_to_ns,213237
aradec_core,cell_area_um2,1.34582e+06
aradec_core,core_area_um2,3.36115e+06
aradec_core,die_area_um2,3.36115e+06
aradec_core,excepted_endpoints,0
aradec_core,exceptions,5
aradec_core,hold_slack_ns,0.044124
aradec_core,period_ns,8.68
aradec_core,power_mw,98.0596
aradec_core,setup_slack_ns,0.054245
aradec_core,synth_cells,36865
aradec_core,timed_endpoints,110145
aradec_core,wire_length_um,4.0218e+06
aradec_top,bench_frame_cycles,1293
aradec_top,bench_iteration_cycles,398
aradec_top,bench_mbist_cycles,10332
aradec_top,bench_steady_from_ns,168370
aradec_top,bench_steady_to_ns,213237
aradec_top,cell_area_um2,106708
aradec_top,core_area_um2,1.3855e+07
aradec_top,die_area_um2,1.42607e+07
aradec_top,excepted_endpoints,1077
aradec_top,exceptions,22
aradec_top,hold_slack_ns,0.044603
aradec_top,max_delays_ns,8.68
aradec_top,period_ns,8.68
aradec_top,power_mw,404.616
aradec_top,setup_slack_ns,0.201437
aradec_top,synth_cells,1617
aradec_top,timed_endpoints,5834
aradec_top,wire_length_um,772645
aradec_top_eco,bench_frame_cycles,1293
aradec_top_eco,bench_iteration_cycles,398
aradec_top_eco,bench_mbist_cycles,10332
aradec_top_eco,bench_steady_from_ns,168370
aradec_top_eco,bench_steady_to_ns,213237
aradec_top_eco,cell_area_um2,106708
aradec_top_eco,core_area_um2,1.3855e+07
aradec_top_eco,die_area_um2,1.42607e+07
aradec_top_eco,excepted_endpoints,1077
aradec_top_eco,exceptions,22
aradec_top_eco,hold_slack_ns,0.044603
aradec_top_eco,max_delays_ns,8.68
aradec_top_eco,period_ns,8.68
aradec_top_eco,power_mw,404.617
aradec_top_eco,setup_slack_ns,0.201437
aradec_top_eco,synth_cells,1662
aradec_top_eco,timed_endpoints,5834
aradec_top_eco,wire_length_um,776334
