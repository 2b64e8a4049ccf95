name,figure,value
marmot_fbc,bench_lane_rate_pct,100
marmot_fbc,cell_area_um2,2.33582e+06
marmot_fbc,core_area_um2,7.20761e+06
marmot_fbc,die_area_um2,7.34228e+06
marmot_fbc,excepted_endpoints,2637
marmot_fbc,exceptions,14
marmot_fbc,hold_slack_ns,0.131772
marmot_fbc,max_delays_ns,13.887
marmot_fbc,period_ns,4.629
marmot_fbc,power_mw,165.129
marmot_fbc,setup_slack_ns,0.172128
marmot_fbc,synth_cells,77799
marmot_fbc,timed_endpoints,79862
marmot_fbc,wire_length_um,9.27504e+06
