name,figure,value
marmot_fbc,bench_lane_rate_pct,100
marmot_fbc,cell_area_um2,2.80616e+06
marmot_fbc,core_area_um2,7.48044e+06
marmot_fbc,die_area_um2,7.61754e+06
marmot_fbc,excepted_endpoints,3000
marmot_fbc,exceptions,14
marmot_fbc,hold_slack_ns,0.131806
marmot_fbc,max_delays_ns,13.887
marmot_fbc,period_ns,4.629
marmot_fbc,power_mw,182.818
marmot_fbc,setup_slack_ns,0.286617
marmot_fbc,synth_cells,95238
marmot_fbc,timed_endpoints,95218
marmot_fbc,wire_length_um,1.01793e+07
