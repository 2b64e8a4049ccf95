# Finishing

set input 5_route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

# Fill the rows with fill cells only
# The kit's decap cells break rule M1.b beside the rails, so they are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Save the layout ahead of extraction, which drops the router's patches
save_stage 6_final
write_verilog $build/6_final.v

# Time the extracted layout
time_extracted 6_final final
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/6_final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $build/reports/6_final_hold.rpt
report_step_time "finish" $start

# Merge the GDS
set step [clock milliseconds]
merge_gds 6_final
report_step_time "GDS merge" $step
