name,figure,value
pfc_antenna,bench_product_latency_cycles,5
pfc_antenna,cell_area_um2,995.989
pfc_antenna,core_area_um2,4195.63
pfc_antenna,die_area_um2,4484.21
pfc_antenna,excepted_endpoints,0
pfc_antenna,exceptions,2
pfc_antenna,hold_slack_ns,0.005896
pfc_antenna,period_ns,1.176
pfc_antenna,power_mw,8.29205
pfc_antenna,setup_slack_ns,0.127272
pfc_antenna,synth_cells,6123
pfc_antenna,timed_endpoints,4552
pfc_antenna,wire_length_um,36024
pfc_antenna_1ghz,bench_product_latency_cycles,5
pfc_antenna_1ghz,cell_area_um2,1026.26
pfc_antenna_1ghz,core_area_um2,4195.63
pfc_antenna_1ghz,die_area_um2,4484.21
pfc_antenna_1ghz,excepted_endpoints,0
pfc_antenna_1ghz,exceptions,2
pfc_antenna_1ghz,hold_slack_ns,0.005058
pfc_antenna_1ghz,period_ns,1
pfc_antenna_1ghz,power_mw,8.68046
pfc_antenna_1ghz,setup_slack_ns,0.07243
pfc_antenna_1ghz,synth_cells,6456
pfc_antenna_1ghz,timed_endpoints,4552
pfc_antenna_1ghz,wire_length_um,37933.7
yass_pfc,bench_decision_cycles,94
yass_pfc,bench_symbol_busy_cycles,989
yass_pfc,cell_area_um2,3901.75
yass_pfc,core_area_um2,61787.9
yass_pfc,die_area_um2,64089.2
yass_pfc,excepted_endpoints,528
yass_pfc,exceptions,8
yass_pfc,hold_slack_ns,0.00299
yass_pfc,max_delays_ns,1.176
yass_pfc,period_ns,1.176
yass_pfc,power_mw,81.1277
yass_pfc,setup_slack_ns,0.188171
yass_pfc,synth_cells,22104
yass_pfc,timed_endpoints,21036
yass_pfc,wire_length_um,271776
yass_pfc_1ghz,bench_decision_cycles,93
yass_pfc_1ghz,bench_symbol_busy_cycles,988
yass_pfc_1ghz,cell_area_um2,3995.17
yass_pfc_1ghz,core_area_um2,61787.9
yass_pfc_1ghz,die_area_um2,64089.2
yass_pfc_1ghz,excepted_endpoints,528
yass_pfc_1ghz,exceptions,8
yass_pfc_1ghz,hold_slack_ns,0.003582
yass_pfc_1ghz,max_delays_ns,1
yass_pfc_1ghz,period_ns,1
yass_pfc_1ghz,power_mw,85.3919
yass_pfc_1ghz,setup_slack_ns,0.105588
yass_pfc_1ghz,synth_cells,22816
yass_pfc_1ghz,timed_endpoints,21036
yass_pfc_1ghz,wire_length_um,272358
yass_pfc_one_lane,bench_decision_cycles,140
yass_pfc_one_lane,bench_symbol_busy_cycles,1035
yass_pfc_one_lane,cell_area_um2,3655.89
yass_pfc_one_lane,core_area_um2,60091.2
yass_pfc_one_lane,die_area_um2,62361
yass_pfc_one_lane,excepted_endpoints,528
yass_pfc_one_lane,exceptions,8
yass_pfc_one_lane,hold_slack_ns,0.001762
yass_pfc_one_lane,max_delays_ns,1.176
yass_pfc_one_lane,period_ns,1.176
yass_pfc_one_lane,power_mw,81.2851
yass_pfc_one_lane,setup_slack_ns,0.13458
yass_pfc_one_lane,synth_cells,19414
yass_pfc_one_lane,timed_endpoints,20594
yass_pfc_one_lane,wire_length_um,270300
