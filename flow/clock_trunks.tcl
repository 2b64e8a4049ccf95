# Clock trunks

# Build the matched trunks of inverters
# An inverter stage is about 65 ps faster than sg13g2_buf_16 at the slow corner on the same wire, and
# every path from a gate to a tap has the same even number of stages, so the taps keep the gate's phase.
set trunk_cell sg13g2_inv_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set trunk_buffers {}
set trunk_nets {}

proc snap_to_row {y} {
  set rows [expr {round(($y - $::core_y0) / $::row_height)}]
  return [expr {$::core_y0 + $rows * $::row_height}]
}

# Place one trunk cell on a net and return the net that it drives
proc add_trunk_cell {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu [expr {$x - 6.0}]] [dbu [snap_to_row $y]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] connect $output
  lappend ::trunk_buffers $inst
  lappend ::trunk_nets $output
  return $output
}

proc add_trunk_buffer {name x y input} {
  return [add_trunk_cell $name $::repeater_master $x $y $input]
}

# Stop on a trunk that would invert its clock
proc check_trunk_phase {clock stages} {
  if {[string match *inv* $::trunk_cell] && $stages % 2 != 0} {
    error "clock trunk $clock: $stages inverting stages from the gate to the taps"
  }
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
# Every path from the gate has the same cells and wire lengths. Each branch point has one driver per
# branch, so no trunk cell drives more than one direction.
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

  # Run from the gate to the centre
  set eighth [expr {$::core_width / 8.0}]
  set centre [expr {$::core_x0 + 4 * $eighth}]
  set gate_x [microns [lindex [[[$root getFirstOutput] getInst] getLocation] 0]]
  set start [expr {$gate_x + 20.0}]

  # Drive the root inverter through a small buffer
  # The gate is a weak cell, and sg13g2_inv_16 has 41 fF at its input. A root pad between the gate and
  # the inverter would then speed the clock up rather than delay it.
  set net [add_trunk_cell ${clock}_trunk_gate_buffer $::gate_buffer_master [expr {$gate_x + 10.0}] $y $root]
  set net [add_trunk_cell ${clock}_trunk_root $::trunk_master $start $y $net]
  # Keep an odd number of steps to the centre, so that with the five stages after it the taps keep the
  # gate's phase whatever the gate's place
  set steps [expr {2 * max(0, int(round(($centre - $start) / $::trunk_step - 1.0) / 2)) + 1}]
  for {set k 1} {$k < $steps} {incr k} {
    set x [expr {$start + ($centre - $start) * $k / double($steps)}]
    set net [add_trunk_cell ${clock}_trunk_centre_$k $::trunk_master $x $y $net]
  }
  check_trunk_phase $clock [expr {$steps + 5}]

  # Split into halves, quarters and eighths
  set taps {}
  foreach half {0 1} {
    set half_taps [lsearch -all -inline -regexp [dict keys $by_tap] "^\[[expr {4 * $half}]-[expr {4 * $half + 3}]\]$"]
    if {[llength $half_taps] == 0} {
      continue
    }
    set half_x [expr {$::core_x0 + (2 + 4 * $half) * $eighth}]
    set half_net [add_trunk_cell ${clock}_trunk_centre_half$half $::trunk_master \
      [expr {$centre + (2 * $half - 1) * 6.0}] $y $net]
    # Repeat the run from the centre to the half's centre at its middle
    # Undivided, its quarter of the core length (1,344 um) was the slowest stage of the trunk: 0.40 ns on
    # run1, where a stage of 620 um took 0.13 to 0.15 ns.
    set half_net [add_trunk_cell ${clock}_trunk_half_middle$half $::trunk_master \
      [expr {($centre + $half_x) / 2.0}] $y $half_net]
    foreach quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      set quarter_taps [lsearch -all -inline -regexp [dict keys $by_tap] "^\[[expr {2 * $quarter}][expr {2 * $quarter + 1}]\]$"]
      if {[llength $quarter_taps] == 0} {
        continue
      }
      set quarter_x [expr {$::core_x0 + (1 + 2 * $quarter) * $eighth}]
      set branch_net [add_trunk_cell ${clock}_trunk_half_quarter$quarter $::trunk_master \
        [expr {$half_x + ($quarter % 2 * 2 - 1) * 6.0}] $y $half_net]
      set quarter_net [add_trunk_cell ${clock}_trunk_quarter$quarter $::trunk_master $quarter_x $y $branch_net]
      foreach tap [lsort -integer $quarter_taps] {
        set tap_x [expr {$::core_x0 + (0.5 + $tap) * $eighth}]
        set tap_net [add_trunk_cell ${clock}_trunk_tap$tap $::trunk_master $tap_x $y $quarter_net]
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
# A pad that passes the target by more than it was short is taken out again.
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
    if {$after - $target > $target - $arrival} {
      remove_pad $net
      incr added -1
      estimate_parasitics -placement
      break
    }
    set step [expr {$after - $arrival}]
    set arrival $after
  }
  puts [format "clock pad %s: %d buffers, %.3f to %.3f ns against %.3f ns" $label $added $before $arrival $target]
}

# Take out the pad that drives a net
proc remove_pad {net} {
  set pad [[$net getFirstOutput] getInst]
  set pad_input [[$pad findITerm A] getNet]
  set driver [$pad_input getFirstOutput]
  [$pad findITerm A] disconnect
  [$pad findITerm X] disconnect
  odb::dbInst_destroy $pad
  $driver disconnect
  $driver connect $net
  odb::dbNet_destroy $pad_input
}

# Arrival at any pin
proc pin_arrival {iterm} {
  set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise]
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
