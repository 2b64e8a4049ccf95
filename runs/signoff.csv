name,figure,value
marmot_fbc,bench_lane_rate_pct,100
marmot_fbc,cell_area_um2,2.80674e+06
marmot_fbc,core_area_um2,7.48044e+06
marmot_fbc,die_area_um2,7.61754e+06
marmot_fbc,excepted_endpoints,3004
marmot_fbc,exceptions,14
marmot_fbc,hold_slack_ns,0.133184
marmot_fbc,max_delays_ns,13.887
marmot_fbc,period_ns,4.629
marmot_fbc,power_mw,182.771
marmot_fbc,setup_slack_ns,0.349837
marmot_fbc,synth_cells,95324
marmot_fbc,timed_endpoints,95132
marmot_fbc,wire_length_um,1.01931e+07
