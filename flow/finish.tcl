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

# Check wiring and time the extracted layout
check_wiring
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_slack final
report_worst_slack -min
report_design_area
save_stage 6_final
write_verilog $build/6_final.v
report_step_time "finish" $start

# Merge the GDS with KLayout
# The technology file is made for this run, because its LEF paths count from the DEF's folder.
# The SRAM LEFs also name bit-cell placeholders that their GDS does not hold, so those stay empty.
set step [clock milliseconds]
set sram_gds {}
foreach master $sram_masters {
  lappend sram_gds $kit/sg13g2_sram/gds/$master.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/sg13g2.lyt --output $build/klayout.lyt \
  --lef-files $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    {*}[lmap master $sram_masters {string cat $kit/sg13g2_sram/lef/$master.lef}] \
  --reference-dir $build --map-files $platform/sg13g2.map
exec env GDS_ALLOW_EMPTY=RM_IHPSG13_.P_BITKIT_16x2_.* klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join [concat $platform/gds/sg13g2_stdcell.gds $sram_gds] " "] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt \
  -rd layer_map=$platform/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py \
  >& $build/reports/6_gds_merge.log
puts "gds: $build/6_final.gds"
report_step_time "GDS merge" $step
