# Marmot-FBC synthesis

set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow corner, macros last
source [file join [file dirname [file dirname [file normalize [info script]]]] flow libraries.tcl]
foreach file [liberty_files slow] {
    read_liberty $file
}

# Estimate wires from the kit's layers
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

set_thread_count $::env(THREADS)

# Read the RTL
read_rtl -top marmot_fbc {*}$::env(RTL_FILES)

# Keep the units as modules, so that their cells can be counted
# The clock generator stays flat, because the constraints name its gates by their flat names.
set units {fbc_lane fbc_hash fbc_bank fbc_spill fbc_classify fbc_list fbc_result fbc_ahb fbc_control fbc_rstgen}
set_keep_hierarchy {*}$units

# Keep every register of the RTL, stored as written, for the sign-off register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on registers that the RTL does not gate
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesize, keeping the inner stages for the equivalence checker
synthesize -stages $build/synth_hints
write_hints $build/synth_hints

# Write the netlist and the equivalence reference
write_netlist -flat -paths $build/1_synth_mapped.v
write_reference -findings $build/reference.findings $build/reference.v

# Report results and paths
report_results > $build/reports/synth_results.txt
report_estimate > $build/reports/synth_estimate.txt
report_cell_usage > $build/reports/synth_cells.txt
foreach clock {clk_fast clk_bank clk_list hclk} {
    report_checks -to [get_clocks $clock] -path_count 4 > $build/reports/synth_paths_$clock.txt
}

# Count cells per unit
# Modules built apart are listed as NAME$1 or NAME__HASH, and the top holds the clock generator and wrappers.
set own [dict create]
set flops [dict create]
set instances [dict create]
set module ""
set report [open $build/reports/synth_cells.txt]
while {[gets $report line] >= 0} {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        continue
    }
    if {[regexp {^\s+([0-9]+)\s+[0-9.]+ cells$} $line -> cells] && ![dict exists $own $module]} {
        dict set own $module $cells
    } elseif {[regexp {^\s+([0-9]+)\s+[0-9.]+\s+sg13g2_s?df\S+$} $line -> cells]} {
        dict incr flops $module $cells
    } elseif {[regexp {^\s+([0-9]+)\s+-\s+(\S+)$} $line -> count child]} {
        dict set instances $child $count
    }
}
close $report
set units [dict create]
set unit_flops [dict create]
dict for {module cells} $own {
    if {$module eq "design hierarchy"} {
        continue
    }
    set count [expr {[dict exists $instances $module] ? [dict get $instances $module] : 1}]
    regsub {(\$[0-9]+|__[0-9a-f]+)$} $module {} unit
    dict incr units $unit [expr {$cells * $count}]
    set registers [expr {[dict exists $flops $module] ? [dict get $flops $module] : 0}]
    dict incr unit_flops $unit [expr {$registers * $count}]
}
set summary [open $build/reports/synth_units.txt w]
puts $summary [format "%-14s %8s %8s" module cells flops]
dict for {unit cells} $units {
    puts $summary [format "%-14s %8d %8d" $unit $cells [dict get $unit_flops $unit]]
}
puts $summary [format "%-14s %8d %8d" total [dict get $own "design hierarchy"] [dict get $flops "design hierarchy"]]
close $summary
