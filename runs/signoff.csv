name,figure,value
marmot_fbc,bench_lane_rate_pct,100
marmot_fbc,cell_area_um2,2.13943e+06
marmot_fbc,core_area_um2,7.20761e+06
marmot_fbc,die_area_um2,7.34228e+06
marmot_fbc,excepted_endpoints,2703
marmot_fbc,exceptions,14
marmot_fbc,hold_slack_ns,0.01856
marmot_fbc,max_delays_ns,13.887
marmot_fbc,period_ns,4.629
marmot_fbc,power_mw,241.505
marmot_fbc,setup_slack_ns,-0.103797
marmot_fbc,synth_cells,104844
marmot_fbc,timed_endpoints,71478
marmot_fbc,wire_length_um,9.90792e+06
