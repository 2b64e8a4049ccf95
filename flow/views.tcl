# Hand-off views

set root [file dirname [file dirname [file normalize [info script]]]]
set build $::env(BUILD)
set views $build/views
set work $build/views_work
set step $::env(VIEW_STEP)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $root/flow/libraries.tcl
set sram_masters $liberty_sram_masters
file mkdir $views $work
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

proc read_corner {corner {scene ""}} {
    foreach file [liberty_files $corner] {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

proc corner_spef {corner} {
    return $::views/marmot_fbc_[liberty_corner $corner rc].spef
}

# Read the hand-off constraints of the functional mode and keep their text
proc read_handoff_sdc {} {
    set sdc_file $::views/marmot_fbc_func.sdc
    read_sdc $sdc_file
    set file [open $sdc_file]
    set text [read $file]
    close $file
    return $text
}

# Write each port's worst slack by edge and check, with the clock of its budget, and each budget's
# reference arrival
proc write_port_slacks {file sdc_text} {
    set references {}
    foreach {line clock pin} [regexp -all -inline -- {-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} \
            $sdc_text] {
        if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
            error "views: clock $clock has two reference pins in the hand-off constraints"
        }
        dict set references $clock $pin
    }
    dict for {clock pin} $references {
        set pin_object [get_pins $pin]
        puts $file [join [list reference $clock max [get_property $pin_object arrival_max_rise]] \t]
        puts $file [join [list reference $clock min [get_property $pin_object arrival_min_rise]] \t]
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }
        set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        foreach edge {rise fall} {
            foreach delay {max min} {
                set ends [find_timing_paths -${edge}_$side $port -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1]
                if {[llength $ends] == 0} {
                    continue
                }
                set end [lindex $ends 0]
                if {$side eq "from" && [$end is_output_delay]} {
                    error "views: $name reaches an output port, which the model gives no arc"
                }

                # A path with no clock, such as the reset's bound, counts from no reference
                set clock [get_property $end [expr {$side eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
                set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
                puts $file [join [list slack $name $edge $delay [get_property $end slack] $clock] \t]

                # Keep an output's arrival, which the model's tables must give at the chip's load
                if {$side eq "to"} {
                    set arrival [expr {[$end data_arrival_time] * 1e9}]
                    puts $file [join [list arrival $name $edge $delay $arrival] \t]
                }
            }
        }
    }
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

    environment {
        # Time the ports with the specification's driver on every input, as sign-off does
        # The models are written without a driver, whose delay the writer would count into every arc, but
        # with the transitions that it gives, and their arcs are then fitted to these slacks.
        set corner $::env(CORNER)
        read_corner $corner
        read_db $work/marmot_fbc.odb
        set sdc_text [read_handoff_sdc]
        read_spef [corner_spef $corner]
        set file [open $root/constraints/common.tcl]
        set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $file]]
        close $file
        if {[llength $drivers] != 1} {
            error "views: constraints/common.tcl holds no single set_driving_cell line"
        }
        eval [string trim [lindex $drivers 0]]
        set file [open $work/marmot_fbc_${corner}_environment.tsv w]
        foreach port [all_inputs] {
            set row [list slew [get_full_name $port]]
            foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
                lappend row [get_property $port $property]
            }
            puts $file [join $row \t]
        }
        write_port_slacks $file $sdc_text
        close $file
        puts "views: port slacks with the driver at $corner"
    }

    model {
        # Read one corner alone
        # With several corners loaded, the fast model gets the slow clock-to-output.
        set corner $::env(CORNER)
        set corner_name [liberty_corner $corner name]
        read_corner $corner
        read_db $work/marmot_fbc.odb
        set sdc_text [read_handoff_sdc]
        read_spef [corner_spef $corner]

        # Give each input the transition of the port driver
        set file [open $work/marmot_fbc_${corner}_environment.tsv]
        foreach line [split [read $file] "\n"] {
            if {[lindex [split $line \t] 0] ne "slew"} {
                continue
            }
            lassign [split $line \t] - name max_rise max_fall min_rise min_fall
            set port [get_ports $name]
            set_input_transition -max -rise $max_rise $port
            set_input_transition -max -fall $max_fall $port
            set_input_transition -min -rise $min_rise $port
            set_input_transition -min -fall $min_fall $port
        }
        close $file

        # Set the derates aside, as the model writer does
        set derates {}
        foreach {line side kind factor} [regexp -all -inline -line \
                {^set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$} $sdc_text] {
            dict set derates $side $kind $factor
            set_timing_derate -$side -$kind 1.0
        }
        foreach side {early late} {
            if {![dict exists $derates $side cell_delay] || ![dict exists $derates $side net_delay]} {
                error "views: the hand-off constraints set no $side derate on cells and nets"
            }
            if {[dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
                error "views: the $side derates of cells and nets differ, which the models cannot carry"
            }
        }

        # Write the nominal model without the outputs' load
        # The load is the chip's to give, so the tables start from the bare pin.
        if {![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]\s*$} $sdc_text -> output_load]} {
            error "views: the hand-off constraints set no load on all outputs"
        }
        set_load 0 [all_outputs]
        set nominal $work/marmot_fbc_${corner_name}_nominal.lib
        write_timing_model -library_name marmot_fbc_$corner_name -cell_name marmot_fbc $nominal
        set_load $output_load [all_outputs]

        # Time the ports as the nominal model stands for them
        set file [open $work/marmot_fbc_${corner}_nominal.tsv w]
        foreach side {early late} {
            puts $file [join [list derate $side [dict get $derates $side cell_delay]] \t]
        }
        write_port_slacks $file $sdc_text

        puts $file [join [list load $output_load] \t]
        close $file
        puts "views: [file tail $nominal] and its port slacks"
    }

    pins {
        # Time the specification's driver on the nominal model's pins, as the chip will
        set corner $::env(CORNER)
        set corner_name [liberty_corner $corner name]
        read_liberty [liberty_cell_file $corner]
        read_liberty $work/marmot_fbc_${corner_name}_nominal.lib
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $views/marmot_fbc.lef

        # Write one instance of the model with every port of the block
        set netlist $build/$::env(FINAL).v
        set file [open $netlist]
        set text [read $file]
        close $file
        set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+;} $text]
        if {[llength $declarations] == 0} {
            error "views: no port declarations in $netlist"
        }
        set names {}
        foreach declaration $declarations {
            lappend names [string trimright [lindex $declaration end] ";"]
        }
        set wrapper $work/marmot_fbc_pins.v
        set file [open $wrapper w]
        puts $file "module marmot_fbc_pins ([join $names {, }]);"
        foreach declaration $declarations {
            puts $file "  [string trim $declaration]"
        }
        puts $file "  marmot_fbc u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design marmot_fbc_pins

        # Drive and load the pins, with the block's derates on the driver
        set file [open $root/constraints/common.tcl]
        set common [read $file]
        close $file
        foreach pattern {{^\s*set_driving_cell\s.*$} {^\s*set_load\s.*$}} {
            set lines [regexp -all -inline -line $pattern $common]
            if {[llength $lines] != 1} {
                error "views: constraints/common.tcl holds no single line like '$pattern'"
            }
            eval [string trim [lindex $lines 0]]
        }
        set file [open $views/marmot_fbc_func.sdc]
        foreach {line side kind factor} [regexp -all -inline -line \
                {^set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([0-9.]+)\s*$} [read $file]] {
            set_timing_derate -$side -$kind $factor
        }
        close $file
        create_clock -name pins -period 10 [get_ports {clk_fast hclk}]
        set_propagated_clock [all_clocks]

        # Write the arrival at each input pin of the instance, once the timing graph is built
        find_timing_paths -path_delay min_max
        set file [open $work/marmot_fbc_${corner}_pins.tsv w]
        foreach port [all_inputs] {
            set name [get_full_name $port]
            set pin [get_pins u_block/$name]
            foreach edge {rise fall} {
                foreach delay {max min} {
                    puts $file [join [list pin $name $edge $delay [get_property $pin arrival_${delay}_$edge]] \t]
                }
            }
        }
        close $file
        puts "views: driver delays on the model's pins at $corner"
    }

    models {
        # Write the late and early models and say what they rest on
        set corner $::env(CORNER)
        set corner_name [liberty_corner $corner name]
        exec python3 $root/scripts/timing_models.py $work/marmot_fbc_${corner_name}_nominal.lib \
            --nominal $work/marmot_fbc_${corner}_nominal.tsv --environment $work/marmot_fbc_${corner}_environment.tsv \
            --pins $work/marmot_fbc_${corner}_pins.tsv \
            --late $views/marmot_fbc_${corner_name}_late.lib --early $views/marmot_fbc_${corner_name}_early.lib \
            --corner $corner_name --cell-liberty [file tail [liberty_cell_file $corner]] \
            --cell-revision $liberty_signoff_revision \
            --sram-liberty [join [lmap file [liberty_sram_files $corner] {file tail $file}] ,] \
            --parasitics [file tail [corner_spef $corner]] >@ stdout 2>@ stderr
    }

    default {
        error "views: unknown step '$step'"
    }
}
