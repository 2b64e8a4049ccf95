# Final timing by corner and mode

set input $::env(FINAL)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "final timing: one corner a session, not '$corners'"
}
set mode [file rootname [file tail $sdc]]
set report_name ${input}_timing_${mode}_$corner
if {$cell_revision ne $liberty_signoff_revision} {
  set report_name ${input}_timing_${mode}_${corner}_$cell_revision
}

# Read the corner's parasitics from the last ECO round
read_corners $input

# Report the worst slack of each check
# Recovery and removal are timed to the flops' reset pins, and setup and hold are the worst other checks.
set reset_pins [get_pins -hierarchical */RESET_B]
set report [open $build/reports/$report_name.txt w]
proc worst_of {ends roles} {
  set worst ""
  foreach end $ends {
    if {[lsearch -exact $roles [$end check_role]] < 0} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end endpoint]] [$end check_role]]
    }
  }
  return $worst
}
foreach {delay kind roles} {
  max setup {setup "output setup" "clock gating setup"}
  max recovery {recovery}
  min hold {hold "output hold" "clock gating hold"}
  min removal {removal}
} {
  if {$kind in {recovery removal}} {
    set ends [find_timing_paths -path_delay $delay -to $reset_pins -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay $delay -group_path_count 50 -endpoint_path_count 1]
  }
  set worst [worst_of $ends $roles]
  if {$worst ne ""} {
    lassign $worst slack pin
    set line [format "final %s %s %s: %.3f ns at %s" $kind $mode $corner $slack $pin]
  } elseif {$kind in {recovery removal} && [llength $ends] == 0} {
    # A mode that holds the resets by case analysis has no recovery or removal check
    set line [format "final %s %s %s: no check in this mode" $kind $mode $corner]
  } else {
    error "final timing: no $kind check among the worst paths of $mode at $corner"
  }
  puts $line
  puts $report $line
}
close $report

# Report the worst setup path with its edges, and every pin over the design transition target
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build/reports/${report_name}_worst.rpt
report_check_types -max_slew -violators > $build/reports/${report_name}_slew.rpt
