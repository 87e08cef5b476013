name,figure,value
bse,bench_spectrum_cycles,2048
bse,cell_area_um2,15925.3
bse,core_area_um2,51478.1
bse,die_area_um2,53576.3
bse,excepted_endpoints,372
bse,exceptions,20
bse,hold_slack_ns,0.004394
bse,max_delays_ns,1
bse,period_ns,1
bse,power_mw,131.631
bse,setup_slack_ns,0.018273
bse,synth_cells,105811
bse,timed_endpoints,67148
bse,wire_length_um,542068
bse_eco1,bench_spectrum_cycles,2048
bse_eco1,cell_area_um2,15951.4
bse_eco1,core_area_um2,51478.1
bse_eco1,die_area_um2,53576.3
bse_eco1,eco_cells_added_moved,459
bse_eco1,excepted_endpoints,372
bse_eco1,exceptions,20
bse_eco1,hold_slack_ns,0.004394
bse_eco1,max_delays_ns,1
bse_eco1,period_ns,1
bse_eco1,power_mw,131.666
bse_eco1,setup_slack_ns,0.018458
bse_eco1,synth_cells,105751
bse_eco1,timed_endpoints,67148
bse_eco1,wire_length_um,545577
bse_eco2,bench_spectrum_cycles,2048
bse_eco2,cell_area_um2,15964.9
bse_eco2,core_area_um2,51478.1
bse_eco2,die_area_um2,53576.3
bse_eco2,eco_cells_added_moved,238
bse_eco2,excepted_endpoints,372
bse_eco2,exceptions,20
bse_eco2,hold_slack_ns,0.00443
bse_eco2,max_delays_ns,1
bse_eco2,period_ns,1
bse_eco2,power_mw,131.702
bse_eco2,setup_slack_ns,0.006056
bse_eco2,synth_cells,105591
bse_eco2,timed_endpoints,67216
bse_eco2,wire_length_um,549949
