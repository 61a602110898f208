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
