# Sessions of the view check

set step $::env(CHECK_STEP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file join [file dirname [file dirname [file normalize [info script]]]] flow libraries.tcl]
set sram_masters $liberty_sram_masters
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
puts "check views: $step"

# Read one corner's cells, and the SRAMs unless a model stands for the block
proc read_corner_libs {corner} {
    set files [liberty_files $corner]
    if {[info exists ::env(MODEL_LATE)]} {
        set files [lrange $files 0 0]
    }
    foreach file $files {
        read_liberty $file
    }
}

proc read_block_netlist {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::sram_masters {
        read_lef $::kit/sg13g2_sram/lef/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design marmot_fbc
}

# Worst setup and hold slack of every top port, in ns, or '-' where no path is timed
proc write_port_slacks {file kind} {
    foreach object [get_ports *] {
        set port [get_full_name $object]
        set direction [get_property $object direction]
        set row [list $port $direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1]
            }
            if {[llength $ends] == 0} {
                lappend row -
            } else {
                lappend row [format %.4f [get_property [lindex $ends 0] slack]]
            }
        }
        puts $file "port\t$kind\t[join $row \t]"
    }
}

switch $step {
    lef {
        # Read the abstract with the kit's technology LEF alone
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
        read_lef $::env(LEF)
        set master ""
        foreach lib [[ord::get_db] getLibs] {
            foreach candidate [$lib getMasters] {
                if {[$candidate getName] eq "marmot_fbc"} {
                    set master $candidate
                }
            }
        }
        if {$master eq ""} {
            error "check views: the LEF holds no macro marmot_fbc"
        }
        set file [open $out w]
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        puts $file "size\t[expr {double([$master getWidth]) / $units}]\t[expr {double([$master getHeight]) / $units}]"
        puts $file "class\t[$master getType]"
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    puts $file [join [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                        [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] \
                        [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] \
                        [expr {double([$box yMax]) / $units}]] \t]
                }
            }
        }
        foreach box [$master getObstructions] {
            puts $file [join [list obs [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] \
                [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] \
                [expr {double([$box yMax]) / $units}]] \t]
        }
        close $file
    }

    flat {
        # Time the block as sign-off does, from its parasitics and its own constraints
        read_corner_libs $::env(CORNER)
        read_block_netlist
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set references {}
        foreach clock {clk_fast hclk} {
            lassign [at_mean_arrival $clock] -> name -> pin
            lappend references $name $pin
        }

        set file [open $out w]
        write_port_slacks $file derated
        foreach {name pin} $references {
            puts $file [join [list mean derated $name [mean_clock_arrival $name]] \t]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            puts $file [join [list reference derated $name [get_full_name $pin] $early $late] \t]
        }
        close $file
    }

    model {
        # Time one instance of the model with the port budgets moved to its clock pin
        read_corner_libs $::env(CORNER)
        read_liberty -max $::env(MODEL_LATE)
        read_liberty -min $::env(MODEL_EARLY)
        read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
        read_lef $::env(LEF)
        read_verilog $::env(WRAPPER)
        link_design marmot_fbc_chip
        read_sdc $::env(SDC)
        set file [open $out w]
        write_port_slacks $file $::env(KIND)
        close $file
    }

    sdc {
        # Read the hand-off constraints on the final netlist and look up every object that they name
        read_corner_libs slow
        read_block_netlist
        read_sdc $::env(SDC)
        set file [open $::env(SDC)]
        set text [read $file]
        close $file
        set report [open $out w]
        set looked 0
        foreach {match kind pattern} [regexp -all -inline {\[get_(ports|pins|clocks|cells|nets)\s+(\{[^\}]*\}|[^\]\s]+)\]} $text] {
            set names [string trim $pattern "{}"]
            foreach name $names {
                set found [llength [get_$kind -quiet $name]]
                puts $report [join [list object $kind $name $found] \t]
                incr looked
            }
        }
        puts $report "looked\t$looked"
        close $report
    }

    default {
        error "check views: unknown step '$step'"
    }
}
puts "check views: $step done"
