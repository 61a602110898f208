name,figure,value
crabapple_psm,bench_cycles_per_tile,174
crabapple_psm,cell_area_um2,8074.72
crabapple_psm,core_area_um2,31337.5
crabapple_psm,die_area_um2,32123.1
crabapple_psm,excepted_endpoints,246
crabapple_psm,exceptions,15
crabapple_psm,hold_slack_ns,0.003738
crabapple_psm,max_delays_ns,0.943
crabapple_psm,period_ns,0.943
crabapple_psm,power_mw,64.9437
crabapple_psm,setup_slack_ns,0.038088
crabapple_psm,synth_cells,43336
crabapple_psm,timed_endpoints,42822
crabapple_psm,wire_length_um,493938
crabapple_psm_balanced,bench_cycles_per_tile,174
crabapple_psm_balanced,cell_area_um2,7513.6
crabapple_psm_balanced,core_area_um2,31337.5
crabapple_psm_balanced,die_area_um2,32123.1
crabapple_psm_balanced,excepted_endpoints,250
crabapple_psm_balanced,exceptions,15
crabapple_psm_balanced,hold_slack_ns,0.002218
crabapple_psm_balanced,max_delays_ns,0.943
crabapple_psm_balanced,period_ns,0.943
crabapple_psm_balanced,power_mw,60.1287
crabapple_psm_balanced,setup_slack_ns,0.040561
crabapple_psm_balanced,synth_cells,43412
crabapple_psm_balanced,timed_endpoints,43408
crabapple_psm_balanced,wire_length_um,496323
crabapple_psm_cfg_hold,bench_cycles_per_tile,174
crabapple_psm_cfg_hold,cell_area_um2,7505.99
crabapple_psm_cfg_hold,core_area_um2,31337.5
crabapple_psm_cfg_hold,die_area_um2,32123.1
crabapple_psm_cfg_hold,excepted_endpoints,31762
crabapple_psm_cfg_hold,exceptions,16
crabapple_psm_cfg_hold,hold_slack_ns,0.001156
crabapple_psm_cfg_hold,max_delays_ns,5.943
crabapple_psm_cfg_hold,period_ns,0.943
crabapple_psm_cfg_hold,power_mw,59.8148
crabapple_psm_cfg_hold,setup_slack_ns,0.020237
crabapple_psm_cfg_hold,synth_cells,43451
crabapple_psm_cfg_hold,timed_endpoints,53914
crabapple_psm_cfg_hold,wire_length_um,477044
crabapple_psm_edge_flag,bench_cycles_per_tile,174
crabapple_psm_edge_flag,cell_area_um2,8092.73
crabapple_psm_edge_flag,core_area_um2,31337.5
crabapple_psm_edge_flag,die_area_um2,32123.1
crabapple_psm_edge_flag,excepted_endpoints,250
crabapple_psm_edge_flag,exceptions,15
crabapple_psm_edge_flag,hold_slack_ns,0.003738
crabapple_psm_edge_flag,max_delays_ns,0.943
crabapple_psm_edge_flag,period_ns,0.943
crabapple_psm_edge_flag,power_mw,64.9671
crabapple_psm_edge_flag,setup_slack_ns,0.00657
crabapple_psm_edge_flag,synth_cells,43412
crabapple_psm_edge_flag,timed_endpoints,42866
crabapple_psm_edge_flag,wire_length_um,496873
crabapple_psm_low_power,bench_cycles_per_tile,174
crabapple_psm_low_power,cell_area_um2,7515.77
crabapple_psm_low_power,core_area_um2,31337.5
crabapple_psm_low_power,die_area_um2,32123.1
crabapple_psm_low_power,excepted_endpoints,250
crabapple_psm_low_power,exceptions,15
crabapple_psm_low_power,hold_slack_ns,-0.024632
crabapple_psm_low_power,max_delays_ns,0.943
crabapple_psm_low_power,period_ns,0.943
crabapple_psm_low_power,power_mw,59.1013
crabapple_psm_low_power,setup_slack_ns,0.007721
crabapple_psm_low_power,synth_cells,43412
crabapple_psm_low_power,timed_endpoints,43268
crabapple_psm_low_power,wire_length_um,495165
