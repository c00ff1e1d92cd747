name,figure,value
lodicule_m13,bench_ds3_mbps,134.217
lodicule_m13,cell_area_um2,1.41316e+06
lodicule_m13,core_area_um2,3.74562e+06
lodicule_m13,die_area_um2,7.08156e+06
lodicule_m13,excepted_endpoints,32287
lodicule_m13,exceptions,21
lodicule_m13,hold_slack_ns,0.030569
lodicule_m13,max_delays_ns,77
lodicule_m13,period_ns,7.4511
lodicule_m13,power_mw,115.558
lodicule_m13,setup_slack_ns,0.02403
lodicule_m13,synth_cells,51861
lodicule_m13,timed_endpoints,68749
lodicule_m13,wire_length_um,5.01341e+06
