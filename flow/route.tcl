# Routing

set input 4_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

# Route globally
set_route_capacity
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
report_step_time "global route" $start

# Repair timing on global routes
set step [clock milliseconds]
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 0.03
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_clock_slack "global route"
report_step_time "global route repair" $step

# Route in detail
set step [clock milliseconds]
detailed_route -output_drc $build/reports/5_route_drc.rpt -or_seed 1 -verbose 1
report_step_time "detailed route" $step

save_stage 5_route
report_step_time "routing stage" $start
