# Clock tree

set input 3_place
source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

# Build the trees within IHP's fanout limit of 8
# The skew bound keeps the tree builder from trading skew for slack, which the ratio paths cannot take.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3
report_step_time "clock tree" $start

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# Repair setup and hold on the tree
set step [clock milliseconds]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.03
detailed_placement
check_placement
report_step_time "repair" $step

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency > $build/reports/4_cts_latency.rpt
report_clock_slack "clock tree"
report_worst_slack -min
report_design_area

save_stage 4_cts
report_step_time "clock tree stage" $start
