name,figure,value
bse,bench_spectrum_cycles,2048
bse,cell_area_um2,15989.5
bse,core_area_um2,51478.1
bse,die_area_um2,53576.3
bse,excepted_endpoints,372
bse,exceptions,20
bse,hold_slack_ns,0.006307
bse,max_delays_ns,1
bse,period_ns,1
bse,power_mw,131.668
bse,setup_slack_ns,0.027225
bse,synth_cells,106278
bse,timed_endpoints,67108
bse,wire_length_um,549413
bse_eco1,bench_spectrum_cycles,2048
bse_eco1,cell_area_um2,16010.3
bse_eco1,core_area_um2,51478.1
bse_eco1,die_area_um2,53576.3
bse_eco1,eco_cells_added_moved,387
bse_eco1,excepted_endpoints,372
bse_eco1,exceptions,20
bse_eco1,hold_slack_ns,0.00645
bse_eco1,max_delays_ns,1
bse_eco1,period_ns,1
bse_eco1,power_mw,131.703
bse_eco1,setup_slack_ns,0.000788
bse_eco1,synth_cells,106353
bse_eco1,timed_endpoints,67108
bse_eco1,wire_length_um,552282
bse_eco2,bench_spectrum_cycles,2048
bse_eco2,cell_area_um2,16025.1
bse_eco2,core_area_um2,51478.1
bse_eco2,die_area_um2,53576.3
bse_eco2,eco_cells_added_moved,254
bse_eco2,excepted_endpoints,372
bse_eco2,exceptions,20
bse_eco2,hold_slack_ns,0.005052
bse_eco2,max_delays_ns,1
bse_eco2,period_ns,1
bse_eco2,power_mw,131.743
bse_eco2,setup_slack_ns,0.010416
bse_eco2,synth_cells,106656
bse_eco2,timed_endpoints,67176
bse_eco2,wire_length_um,556859
