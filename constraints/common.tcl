# Marmot-FBC port environment

# Load every output
set_load 0.020 [all_outputs]

# Drive every input
# Timing models would count the clock port's driver into every arc, so the views are written without it.
if {![info exists ::timing_model_views] || !$::timing_model_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold the kit's fanout limit
set_max_fanout 8 [current_design]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Count port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
