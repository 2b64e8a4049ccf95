# Self-contained constraints for the hand-off

namespace eval flatten {
    variable out
    variable values {}
    variable comments {}
    variable blank 0
}

proc flatten::write_comments {} {
    variable out
    variable comments
    foreach line $comments {
        puts $out [string map {func.sdc marmot_fbc_func.sdc shift.sdc marmot_fbc_shift.sdc} $line]
    }
    set comments {}
}

proc flatten::emit_comments {} {
    variable out
    variable blank
    if {$blank} {
        puts $out ""
        set blank 0
    }
    write_comments
}

proc flatten::emit {text} {
    variable out
    emit_comments
    puts $out $text
}

# Words that replace a variable in the written file
proc flatten::render {value} {
    set words {}
    foreach {flag argument} $value {
        if {$flag eq "-reference_pin"} {
            lappend words $flag "\[get_pins {[get_full_name $argument]}\]"
        } else {
            lappend words $flag $argument
        }
    }
    return [join $words " "]
}

proc flatten::substitute {text} {
    variable values
    foreach name [regexp -all -inline {\$[A-Za-z_][A-Za-z0-9_]*} $text] {
        if {![dict exists $values [string range $name 1 end]]} {
            error "flatten_sdc: no value for $name in: $text"
        }
    }
    dict for {name value} $values {
        set text [string map [list "{*}\$$name" $value] $text]
        regsub -all "\\\$$name\\M" $text [string map {\\ \\\\ & \\&} $value] text
    }
    return $text
}

# Run one command and write it out resolved
# Each command runs as it is read, so that the reference pins are chosen with the clocks, case analysis
# and loads already set, as they are when the project's SDC is read.
proc flatten::run {text directory} {
    variable values
    variable comments
    variable blank
    set text [string trim $text]
    set word [lindex [regexp -inline {^\S+} $text] 0]
    switch -- $word {
        source {
            if {[regexp {\[file join \[file dirname \[info script\]\] (\S+)\]} $text -> name]} {
                read_file [file join $directory $name] $directory
                return
            }
            # Load sign-off's port-budget procedures without writing them out
            set path [lindex $text 1]
            uplevel #0 [list source $path]
            set comments {"# Port budgets count from the clock arrival at a port register near the mean arrival of its clock,"
                "# chosen on the final layout at both corners and written as -reference_pin."}
            emit_comments
        }
        set {
            if {![regexp {^set\s+(\S+)\s+(.*)$} $text -> name value]} {
                error "flatten_sdc: can't read: $text"
            }
            set value [substitute $value]
            set result [uplevel #0 [list set $name [uplevel #0 [list subst $value]]]]
            if {[string match {\[at_mean_arrival *} $value]} {
                dict set values $name [render $result]
            } elseif {[string match {\[get_*} $value]} {
                dict set values $name [regsub -all {\s+} $value " "]
            } else {
                dict set values $name $result
            }
        }
        if {
            if {[llength $text] != 3} {
                error "flatten_sdc: only a plain if is read: $text"
            }
            if {[uplevel #0 [list expr [lindex $text 1]]]} {
                read_text [string trim [lindex $text 2] \n] $directory
            } else {
                set comments {}
            }
        }
        default {
            set text [substitute $text]
            uplevel #0 $text
            emit $text
        }
    }
}

proc flatten::read_text {text directory} {
    variable comments
    variable blank
    set command ""
    foreach line [split $text \n] {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq ""} {
                if {[llength $comments] == 0} {
                    set blank 1
                } else {
                    lappend comments ""
                }
                continue
            }
            if {[string index $trimmed 0] eq "#"} {
                lappend comments $trimmed
                continue
            }
        }
        append command $line \n
        if {[info complete $command]} {
            run $command $directory
            set command ""
        }
    }
    if {[string trim $command] ne ""} {
        error "flatten_sdc: incomplete command at the end: $command"
    }
}

# Read one file, leaving out its title line
proc flatten::read_file {path directory} {
    variable comments
    set file [open $path]
    set text [read $file]
    close $file
    set lines [split $text \n]
    if {[string match "#*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    read_text [join $lines \n] $directory
}

proc flatten_sdc {source target mode} {
    set flatten::out [open $target w]
    set flatten::values {}
    set flatten::comments {}
    set flatten::blank 0
    puts $flatten::out "# Marmot-FBC hand-off constraints, $mode mode"
    puts $flatten::out "# Generated by flow/views.tcl and scripts/flatten_sdc.tcl from constraints/[file tail $source] on the"
    puts $flatten::out "# final layout. No input carries a driving cell, because the chip's own drivers take its place."
    flatten::read_file $source [file dirname $source]
    close $flatten::out
}
