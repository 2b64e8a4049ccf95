# Clock trunks

set trunk_cell sg13g2_buf_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_buffers {}
set trunk_nets {}

proc snap_to_row {y} {
  set rows [expr {round(($y - $::core_y0) / $::row_height)}]
  return [expr {$::core_y0 + $rows * $::row_height}]
}

# Place one trunk buffer on a net and return the net that it drives
proc add_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [dbu [expr {$x - 6.0}]] [dbu [snap_to_row $y]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_buffers $inst
  lappend ::trunk_nets $output
  return $output
}

# Repeat a net along y from one x to another, one buffer per step
proc add_trunk_run {name from to y input} {
  set steps [expr {max(1, int(round(abs($to - $from) / $::trunk_step)))}]
  set net $input
  for {set k 1} {$k <= $steps} {incr k} {
    set x [expr {$from + ($to - $from) * $k / double($steps)}]
    set net [add_trunk_buffer ${name}_$k $x $y $net]
  }
  return $net
}

# Tap of each sink, by eighths of the core length
proc tap_of {x} {
  set tap [expr {int(($x - $::core_x0) / ($::core_width / 8.0))}]
  return [expr {min(7, max(0, $tap))}]
}

proc sink_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Build one clock's trunk from its gate output to the taps that have sinks
# The run to the centre and every branch below it use the same cell and step for every tap, so each
# tap sees the same cells and wire lengths from the gate.
proc build_trunk {clock root y} {
  set sinks {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend sinks $iterm
  }
  set by_tap [dict create]
  foreach iterm $sinks {
    dict lappend by_tap [tap_of [sink_x $iterm]] $iterm
  }

  # Take the sinks off the gate output
  foreach iterm $sinks {
    $iterm disconnect
  }

  # Run to the centre, then split into halves, quarters and eighths
  set eighth [expr {$::core_width / 8.0}]
  set centre [expr {$::core_x0 + 4 * $eighth}]
  set gate_x [microns [lindex [[[$root getFirstOutput] getInst] getLocation] 0]]
  set root_net [add_trunk_buffer ${clock}_trunk_root [expr {$gate_x + 20.0}] $y $root]
  set centre_net [add_trunk_run ${clock}_trunk_centre [expr {$gate_x + 20.0}] $centre $y $root_net]
  set taps {}
  foreach half {0 1} {
    set half_taps [lsearch -all -inline -regexp [dict keys $by_tap] "^\[[expr {4 * $half}]-[expr {4 * $half + 3}]\]$"]
    if {[llength $half_taps] == 0} {
      continue
    }
    set half_x [expr {$::core_x0 + (2 + 4 * $half) * $eighth}]
    set half_net [add_trunk_run ${clock}_trunk_half$half $centre $half_x $y $centre_net]
    foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set quarter_taps [lsearch -all -inline -regexp [dict keys $by_tap] "^\[[expr {2 * $quarter}][expr {2 * $quarter + 1}]\]$"]
      if {[llength $quarter_taps] == 0} {
        continue
      }
      set quarter_x [expr {$::core_x0 + (1 + 2 * $quarter) * $eighth}]
      set quarter_net [add_trunk_run ${clock}_trunk_quarter$quarter $half_x $quarter_x $y $half_net]
      foreach tap [lsort -integer $quarter_taps] {
        set tap_x [expr {$::core_x0 + (0.5 + $tap) * $eighth}]
        set tap_net [add_trunk_buffer ${clock}_trunk_tap$tap $tap_x $y $quarter_net]
        foreach iterm [dict get $by_tap $tap] {
          $iterm connect $tap_net
        }
        puts [format "clock trunk %s: tap %d at x %.0f um, %d sinks" $clock $tap $tap_x [llength [dict get $by_tap $tap]]]
        lappend taps $tap_net
      }
    }
  }
  return $taps
}

# Mean late arrival over a set of register clock pins
proc mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# Delay a net until its sinks reach a target arrival
# Pad buffers go in one at a time beside the net's driver, so the trunk and the leaf tree below stay
# as built, and each one is timed before the next, because the delay of a buffer depends on its load.
set pad_count 0
proc pad_to {label net iterms target cell} {
  set before [mean_arrival $iterms]
  set arrival $before
  set step 0.06
  set added 0
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  while {$target - $arrival > $step / 2 && $added < 30} {
    insert_buffer -buffer_cell $cell -net [$net getName] -location [list [microns $driver_x] [microns $driver_y]] \
      -buffer_name clock_pad_$::pad_count -net_name clock_pad_$::pad_count
    incr ::pad_count
    incr added
    estimate_parasitics -placement
    set after [mean_arrival $iterms]
    if {$after - $arrival < 0.005} {
      error "clock pad $label: a pad buffer moved the arrival by [expr {$after - $arrival}] ns"
    }
    set step [expr {$after - $arrival}]
    set arrival $after
  }
  puts [format "clock pad %s: %d buffers, %.3f to %.3f ns against %.3f ns" $label $added $before $arrival $target]
}

# Sinks of a net
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
