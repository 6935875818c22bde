name,figure,value
nce_part,bench_pass_cycles,414
nce_part,cell_area_um2,10501
nce_part,core_area_um2,34867.9
nce_part,die_area_um2,35679.4
nce_part,excepted_endpoints,25218
nce_part,exceptions,3
nce_part,hold_slack_ns,0.004483
nce_part,multicycles,3
nce_part,period_ns,0.741
nce_part,power_mw,64.9153
nce_part,setup_slack_ns,0.018127
nce_part,synth_cells,69035
nce_part,timed_endpoints,65813
nce_part,wire_length_um,564024
nce_top,bench_pass_cycles,414
nce_top,cell_area_um2,11118.2
nce_top,core_area_um2,177771
nce_top,die_area_um2,178234
nce_top,excepted_endpoints,35030
nce_top,exceptions,7
nce_top,hold_slack_ns,0.002511
nce_top,multicycles,3
nce_top,period_ns,0.741
nce_top,power_mw,299.761
nce_top,setup_slack_ns,0.003934
nce_top,synth_cells,54583
nce_top,timed_endpoints,95135
nce_top,wire_length_um,1.14079e+06
