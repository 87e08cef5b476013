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
