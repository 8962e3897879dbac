name,figure,value
inanga_voc,bench_step_cycles,10102
inanga_voc,cell_area_um2,3773.09
inanga_voc,core_area_um2,382330
inanga_voc,die_area_um2,385326
inanga_voc,excepted_endpoints,404
inanga_voc,exceptions,10
inanga_voc,hold_slack_ns,0.00462
inanga_voc,max_delays_ns,1
inanga_voc,period_ns,1.01725
inanga_voc,power_mw,595.097
inanga_voc,setup_slack_ns,-0.012309
inanga_voc,synth_cells,17732
inanga_voc,timed_endpoints,17630
inanga_voc,wire_length_um,423349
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
