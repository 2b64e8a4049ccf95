name,figure,value
marmot_fbc,bench_lane_rate_pct,100
marmot_fbc,cell_area_um2,2.15165e+06
marmot_fbc,core_area_um2,7.20761e+06
marmot_fbc,die_area_um2,7.34228e+06
marmot_fbc,excepted_endpoints,2720
marmot_fbc,exceptions,14
marmot_fbc,hold_slack_ns,0.128566
marmot_fbc,max_delays_ns,13.887
marmot_fbc,period_ns,4.629
marmot_fbc,power_mw,246.277
marmot_fbc,setup_slack_ns,0.112344
marmot_fbc,synth_cells,105239
marmot_fbc,timed_endpoints,71547
marmot_fbc,wire_length_um,9.61833e+06
