name,figure,value
lodicule_m13,bench_ds3_mbps,134.217
lodicule_m13,cell_area_um2,1.42758e+06
lodicule_m13,core_area_um2,3.74562e+06
lodicule_m13,die_area_um2,7.08156e+06
lodicule_m13,excepted_endpoints,32375
lodicule_m13,exceptions,21
lodicule_m13,hold_slack_ns,0.033257
lodicule_m13,max_delays_ns,77
lodicule_m13,period_ns,7.4511
lodicule_m13,power_mw,117.286
lodicule_m13,setup_slack_ns,0.008493
lodicule_m13,synth_cells,51877
lodicule_m13,timed_endpoints,68919
lodicule_m13,wire_length_um,5.1624e+06
lodicule_m13-capture,bench_ds3_mbps,134.217
lodicule_m13-capture,cell_area_um2,1.42758e+06
lodicule_m13-capture,core_area_um2,3.74562e+06
lodicule_m13-capture,die_area_um2,7.08156e+06
lodicule_m13-capture,excepted_endpoints,52375
lodicule_m13-capture,exceptions,27
lodicule_m13-capture,hold_slack_ns,0.033257
lodicule_m13-capture,max_delays_ns,77
lodicule_m13-capture,period_ns,7.4511
lodicule_m13-capture,power_mw,117.286
lodicule_m13-capture,setup_slack_ns,0.008493
lodicule_m13-capture,synth_cells,51877
lodicule_m13-capture,timed_endpoints,103379
lodicule_m13-capture,wire_length_um,5.1624e+06
lodicule_m13-lp,bench_ds3_mbps,134.217
lodicule_m13-lp,cell_area_um2,1.29335e+06
lodicule_m13-lp,core_area_um2,3.74562e+06
lodicule_m13-lp,die_area_um2,7.08156e+06
lodicule_m13-lp,excepted_endpoints,52354
lodicule_m13-lp,exceptions,27
lodicule_m13-lp,hold_slack_ns,0.032359
lodicule_m13-lp,max_delays_ns,77
lodicule_m13-lp,period_ns,7.4511
lodicule_m13-lp,power_mw,86.4784
lodicule_m13-lp,setup_slack_ns,0.022037
lodicule_m13-lp,synth_cells,45016
lodicule_m13-lp,timed_endpoints,104704
lodicule_m13-lp,wire_length_um,4.81845e+06
lodicule_m13-plm,bench_ds3_mbps,134.217
lodicule_m13-plm,cell_area_um2,1.42758e+06
lodicule_m13-plm,core_area_um2,3.74562e+06
lodicule_m13-plm,die_area_um2,7.08156e+06
lodicule_m13-plm,excepted_endpoints,52375
lodicule_m13-plm,exceptions,27
lodicule_m13-plm,hold_slack_ns,0.033257
lodicule_m13-plm,max_delays_ns,77
lodicule_m13-plm,period_ns,7.4511
lodicule_m13-plm,power_mw,117.291
lodicule_m13-plm,setup_slack_ns,0.008493
lodicule_m13-plm,synth_cells,51785
lodicule_m13-plm,timed_endpoints,103379
lodicule_m13-plm,wire_length_um,5.16308e+06
