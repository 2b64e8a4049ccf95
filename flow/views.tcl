# Hand-off views

set build $::env(BUILD)
set views $build/views
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
file mkdir $views
set_thread_count $::env(THREADS)

# Read one corner, so that no arc of another leaks into the model
# The SRAMs ship no -40 C view, so the fast corner uses their 1.32 V, -55 C models.
switch $corner {
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C
        set sram_lib slow_1p08V_125C
        set corner_name slow_1p08V_125C
    }
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C
        set sram_lib fast_1p32V_m55C
        set corner_name fast_1p32V_m40C
    }
    default {
        error "views: unknown corner $corner"
    }
}
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_lib.lib
}

# Read the final layout and its functional constraints, without input drivers
read_db $build/$::env(FINAL).odb
set ::clock_tree_built 1
set ::timing_model_views 1
read_sdc $::env(SDC)

# Extract parasitics
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Write the timing model
write_timing_model -library_name marmot_fbc_$corner_name $views/marmot_fbc_$corner_name.lib
puts "views: marmot_fbc_$corner_name.lib"

# Write the abstract and parasitics once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/marmot_fbc.lef
    write_spef $views/marmot_fbc.spef
    puts "views: marmot_fbc.lef and marmot_fbc.spef"
}
