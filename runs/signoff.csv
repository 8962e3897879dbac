name,figure,value
inanga_voc,bench_step_cycles,10102
inanga_voc,cell_area_um2,3859.72
inanga_voc,core_area_um2,382330
inanga_voc,die_area_um2,385326
inanga_voc,excepted_endpoints,404
inanga_voc,exceptions,10
inanga_voc,hold_slack_ns,0.00712
inanga_voc,max_delays_ns,1
inanga_voc,period_ns,1.01725
inanga_voc,power_mw,595.136
inanga_voc,setup_slack_ns,0.017345
inanga_voc,synth_cells,17720
inanga_voc,timed_endpoints,17630
inanga_voc,wire_length_um,424023
inanga_voc_eco,bench_step_cycles,10102
inanga_voc_eco,cell_area_um2,3864.39
inanga_voc_eco,core_area_um2,382330
inanga_voc_eco,die_area_um2,385326
inanga_voc_eco,eco_cells,122
inanga_voc_eco,excepted_endpoints,404
inanga_voc_eco,exceptions,10
inanga_voc_eco,hold_slack_ns,0.00712
inanga_voc_eco,max_delays_ns,1
inanga_voc_eco,period_ns,1.01725
inanga_voc_eco,power_mw,595.14
inanga_voc_eco,setup_slack_ns,0.017427
inanga_voc_eco,synth_cells,17777
inanga_voc_eco,timed_endpoints,17630
inanga_voc_eco,wire_length_um,427438
voc_tile,bench_step_cycles,10102
voc_tile,cell_area_um2,8299.3
voc_tile,core_area_um2,35963.4
voc_tile,die_area_um2,36333.4
voc_tile,excepted_endpoints,0
voc_tile,exceptions,4
voc_tile,hold_slack_ns,0.005322
voc_tile,period_ns,1.01725
voc_tile,power_mw,73.8295
voc_tile,setup_slack_ns,0.016548
voc_tile,synth_cells,51254
voc_tile,timed_endpoints,32883
voc_tile,wire_length_um,467548
