name,figure,value
pfc_antenna,bench_product_latency_cycles,5
pfc_antenna,cell_area_um2,1028.72
pfc_antenna,core_area_um2,4195.63
pfc_antenna,die_area_um2,4484.21
pfc_antenna,excepted_endpoints,0
pfc_antenna,exceptions,2
pfc_antenna,hold_slack_ns,0.010144
pfc_antenna,period_ns,1.176
pfc_antenna,power_mw,9.14277
pfc_antenna,setup_slack_ns,0.078633
pfc_antenna,synth_cells,6114
pfc_antenna,timed_endpoints,4548
pfc_antenna,wire_length_um,34799.9
