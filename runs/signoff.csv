name,figure,value
nce_part,bench_pass_cycles,414
nce_part,cell_area_um2,10903.7
nce_part,core_area_um2,34867.9
nce_part,die_area_um2,35679.4
nce_part,excepted_endpoints,25218
nce_part,exceptions,3
nce_part,hold_slack_ns,0.011978
nce_part,multicycles,3
nce_part,period_ns,0.741
nce_part,power_mw,64.9983
nce_part,setup_slack_ns,0.00104
nce_part,synth_cells,69035
nce_part,timed_endpoints,65813
nce_part,wire_length_um,555996
