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
# Hold is padded to 0.05 ns rather than zero, so that the step from global-route estimates to
# extracted wires cannot leave the SRAM address and control pins short.
set step [clock milliseconds]
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_clock_slack "global route"
report_hold_slack "global route"
report_step_time "global route repair" $step

# Repair antennas on the global routes
set step [clock milliseconds]
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
report_step_time "antenna repair" $step

# Route in detail
set step [clock milliseconds]
detailed_route -output_drc $build/reports/5_route_drc.rpt -or_seed 1 -verbose 1
report_step_time "detailed route" $step

# Check antennas on the routed nets
check_antennas -report_file $build/reports/5_route_antennas.rpt
report_unrouted

save_stage 5_route
report_step_time "routing stage" $start
