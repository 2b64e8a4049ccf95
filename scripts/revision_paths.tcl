# Worst paths of the final layout on one cell revision

set input $::env(FINAL)
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
if {[llength $corners] != 1} {
  error "revision paths: one corner a session, not '$corners'"
}
set corner [lindex $corners 0]
set mode [file rootname [file tail $sdc]]
set output $::env(PATHS)
read_corners $input

# Late checks at the slow corner, early checks at the fast one
set delay [dict get {slow max fast min} $corner]
set edges {^ rise v fall}

# Name a pin or port so that another session can find it again
proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  return [list pin [get_full_name $pin]]
}

proc find_point {point} {
  lassign $point kind name
  switch $kind {
    port { set found [get_ports -quiet $name] }
    pin { set found [get_pins -quiet $name] }
    cell { set found [get_cells -quiet $name] }
    default { error "revision paths: cannot read point '$point'" }
  }
  if {[llength $found] != 1} {
    error "revision paths: no $kind $name in this layout"
  }
  return $found
}

# Describe a path by its start, every driver on it with its edge, and its end
proc path_spec {end} {
  set points [$end points]
  if {[llength $points] < 2} {
    error "revision paths: a path to [get_full_name [$end endpoint]] has no data points"
  }
  set first [[lindex $points 0] pin]
  if {[$first is_top_level_port]} {
    set spec [list -[dict get $::edges [[lindex $points 0] edge]]_from [point_name $first]]
  } else {
    set spec [list -from [list cell [get_full_name [$first instance]]]]
  }
  foreach point [lrange $points 0 end-1] {
    if {[[$point pin] is_driver]} {
      lappend spec -[dict get $::edges [$point edge]]_through [point_name [$point pin]]
    }
  }
  set last [lindex $points end]
  lappend spec -[dict get $::edges [$last edge]]_to [point_name [$last pin]]
  return [list [$end path_group_name] [$end check_role] $spec]
}

proc spec_arguments {spec} {
  set arguments {}
  foreach {option point} $spec {
    lappend arguments $option [find_point $point]
  }
  return $arguments
}

# Take the worst path of each group, or the paths that another session found
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
  set handle [open $::env(PATHS_FROM)]
  set specs {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[catch {llength $line} count] || $count != 3} {
      error "revision paths: cannot read '$line' in $::env(PATHS_FROM)"
    }
    lappend specs $line
  }
  close $handle
  puts "revision paths: [llength $specs] paths from $::env(PATHS_FROM)"
} else {
  set specs {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    lappend specs [path_spec $end]
  }
}
if {[llength $specs] == 0} {
  error "revision paths: no paths in $mode at $corner"
}

# Count the failing endpoints of each group, and those whose worst path starts at a port
set failing [dict create]
foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set from_port [[[lindex [$end points] 0] pin] is_top_level_port]
  dict update failing [$end path_group_name] found {
    lassign [expr {[info exists found] ? $found : {0 0 0.0}}] count ports total
    set found [list [incr count] [incr ports $from_port] [expr {$total + [$end slack] * 1e9}]]
  }
}
set summary {}
dict for {group found} $failing {
  lappend summary [format "%s %d endpoints (%d from ports), %.3f ns" $group {*}$found]
}
set summary [format "failing %s %s on %s: %s" $mode $corner $cell_revision \
  [expr {[llength $summary] ? [join $summary "; "] : "none"}]]
puts $summary

# Report each path on this revision
file delete $output.rpt $output.paths
set list_file [open $output.paths w]
set report [open $output.rpt w]
puts $report $summary
close $report
set index 0
foreach spec $specs {
  lassign $spec group role points
  set arguments [spec_arguments $points]
  set ends [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1 || [[lindex $ends 0] check_role] ne $role || [[lindex $ends 0] path_group_name] ne $group} {
    error "revision paths: the $group $role path to [lindex $points end] is not found on $cell_revision"
  }
  set end [lindex $ends 0]
  incr index
  set line [format "path %d: %s %s %s %s on %s, slack %.4f ns, %s to %s" $index $group $role $mode $corner \
    $cell_revision [expr {[$end slack] * 1e9}] [lindex $points 1 1] [lindex $points end 1]]
  puts $line
  set report [open $output.rpt a]
  puts $report "\n$line\n"
  close $report
  report_checks -path_delay $delay {*}$arguments -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 4 >> $output.rpt
  puts $list_file $spec
}
close $list_file
puts "revision paths: $index paths in $output.rpt"
