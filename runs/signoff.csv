name,figure,value
marmot_fbc,bench_lane_rate_pct,100
marmot_fbc,cell_area_um2,2.88715e+06
marmot_fbc,core_area_um2,7.48044e+06
marmot_fbc,die_area_um2,7.61754e+06
marmot_fbc,excepted_endpoints,3005
marmot_fbc,exceptions,14
marmot_fbc,hold_slack_ns,0.11733
marmot_fbc,max_delays_ns,13.887
marmot_fbc,period_ns,4.629
marmot_fbc,power_mw,188.192
marmot_fbc,setup_slack_ns,0.245044
marmot_fbc,synth_cells,97308
marmot_fbc,timed_endpoints,97485
marmot_fbc,wire_length_um,1.04159e+07
