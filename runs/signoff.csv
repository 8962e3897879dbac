name,figure,value
voc_tile,bench_step_cycles,10102
voc_tile,cell_area_um2,8287.9
voc_tile,core_area_um2,35963.4
voc_tile,die_area_um2,36333.4
voc_tile,excepted_endpoints,0
voc_tile,exceptions,4
voc_tile,hold_slack_ns,-0.010579
voc_tile,period_ns,1.01725
voc_tile,power_mw,73.8523
voc_tile,setup_slack_ns,-0.004144
voc_tile,synth_cells,51254
voc_tile,timed_endpoints,32883
voc_tile,wire_length_um,467619
