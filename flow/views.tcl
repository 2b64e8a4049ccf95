# Hand-off views

set root [file dirname [file dirname [file normalize [info script]]]]
set build $::env(BUILD)
set views $build/views
set work $build/views_work
set step $::env(VIEW_STEP)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
file mkdir $views $work
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Corner names, Liberty and parasitics
# The SRAMs ship no -40 C view, so the fast corner uses their 1.32 V, -55 C models.
set corner_libs {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C max}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C min}
}

proc read_corner {corner {scene ""}} {
    lassign [dict get $::corner_libs $corner] cell_lib sram_lib
    set files [list $::kit/sg13g2_stdcell/lib/$cell_lib.lib]
    foreach master $::sram_masters {
        lappend files $::kit/sg13g2_sram/lib/${master}_$sram_lib.lib
    }
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

proc corner_spef {corner} {
    return $::views/marmot_fbc_[lindex [dict get $::corner_libs $corner] 3].spef
}

switch $step {
    extract {
        # Read the final layout as DEF, with the flow's LEFs
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach master $sram_masters {
            read_lef $kit/sg13g2_sram/lef/$master.lef
        }
        read_def $build/$::env(FINAL).def

        # Take each cut layer's resistance from the kit's technology LEF
        # The flow's wire values set the vias ten times lower, and the database keeps them, so every cut
        # layer that the kit's LEF gives a resistance is set again before extraction.
        set tech_lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
        set layer ""
        set cut 0
        set cuts {}
        while {[gets $tech_lef line] >= 0} {
            set line [regsub {#.*} $line ""]
            if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
                set layer $name
                set cut 0
            } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
                set cut 1
            } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
                dict set cuts $layer $ohms
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
                set layer ""
                set cut 0
            }
        }
        close $tech_lef
        foreach name {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
            if {![dict exists $cuts $name]} {
                error "views: the kit's technology LEF gives no resistance for $name"
            }
        }
        dict for {name ohms} $cuts {
            set layer [[ord::get_db_tech] findLayer $name]
            if {$layer eq "NULL"} {
                error "views: cut layer $name is not in the layout's technology"
            }
            $layer setResistance $ohms
            puts "views: $name $ohms ohm"
        }

        # Extract with the kit's rules
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
        write_spef $work/marmot_fbc_nominal.spef
        write_db $work/marmot_fbc.odb
        puts "views: nominal parasitics and database in $work"
    }

    sdc {
        # Load both corners, each with its own parasitics
        define_corners slow fast
        foreach corner {slow fast} {
            read_corner $corner $corner
        }
        read_db $work/marmot_fbc.odb
        foreach corner {slow fast} {
            read_spef -corner $corner [corner_spef $corner]
        }

        # Write the constraints of one mode with every figure resolved
        source $root/scripts/flatten_sdc.tcl
        set mode $::env(MODE)
        set ::clock_tree_built 1
        set ::timing_model_views 1
        flatten_sdc $root/constraints/$mode.sdc $views/marmot_fbc_$mode.sdc $mode
        puts "views: marmot_fbc_$mode.sdc"
    }

    model {
        # Read one corner alone
        # With several corners loaded, the fast model gets the slow clock-to-output.
        set corner $::env(CORNER)
        read_corner $corner
        read_db $work/marmot_fbc.odb

        # Read the hand-off constraints, which set no input driver, then the parasitics
        # A driver on the clock port would be counted into every arc of the model.
        read_sdc $views/marmot_fbc_func.sdc
        read_spef [corner_spef $corner]

        # Write the model and say what it rests on
        set corner_name [lindex [dict get $corner_libs $corner] 2]
        set sram_lib [lindex [dict get $corner_libs $corner] 1]
        set model $views/marmot_fbc_$corner_name.lib
        write_timing_model -library_name marmot_fbc_$corner_name -cell_name marmot_fbc $model
        set note "/*\n * Marmot-FBC timing model at $corner_name, functional mode.\n"
        append note " * Written by flow/views.tcl from the final layout, the hand-off constraints marmot_fbc_func.sdc\n"
        append note " * and the parasitics [file tail [corner_spef $corner]].\n"
        if {$corner eq "fast"} {
            append note " * The SRAMs ship no -40 C view, so their arcs inside this model rest on the\n"
            append note " * RM_IHPSG13_*_$sram_lib Liberty (1.32 V, -55 C).\n"
        }
        append note " */\n"
        set file [open $model]
        set text [read $file]
        close $file
        set file [open $model w]
        puts -nonewline $file $note$text
        close $file
        puts "views: [file tail $model]"
    }

    default {
        error "views: unknown step '$step'"
    }
}
