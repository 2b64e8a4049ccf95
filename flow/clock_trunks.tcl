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

# Trunk stage nets, without the tap nets, which run into the leaf trees and are left to the router
proc trunk_stage_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[regexp {^clk_(fast|bank|list)_trunk_} $name] && ![regexp {_tap[0-7]_net$} $name]} {
      lappend nets $net
    }
  }
  if {[llength $nets] == 0} {
    error "clock trunks: no trunk stage nets"
  }
  return $nets
}

# Pin shapes of an instance terminal on one layer, in the block's coordinates
proc pin_boxes {iterm layer_name} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {
          error "clock trunks: [$inst getName] has orientation $orient"
        }
      }
      lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $boxes
}

# Place of the via stack on a trunk cell pin: the middle of the Metal1 shape that holds a Via1 closest to
# the middle of the row
proc trunk_pin_point {iterm} {
  set inst [$iterm getInst]
  set middle [expr {[lindex [$inst getLocation] 1] + [[$inst getMaster] getHeight] / 2}]
  set best ""
  foreach box [pin_boxes $iterm Metal1] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 < 290 || $y1 - $y0 < 210} {
      continue
    }
    set y [expr {min(max($middle, $y0 + 105), $y1 - 105) / 5 * 5}]
    set offset [expr {abs($y - $middle)}]
    if {$best eq "" || $offset < [lindex $best 0]} {
      set best [list $offset [expr {($x0 + $x1) / 10 * 5}] $y]
    }
  }
  if {$best eq ""} {
    error "clock trunks: no place for a via on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lrange $best 1 end]
}

# Shapes of the grid on Metal4 and Metal5 between two heights, and the Metal5 straps
proc trunk_grid_shapes {low high} {
  set shapes [dict create Metal4 {} Metal5 {} strap {}]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [regexp {^clk_} [$net getName]]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] < $low || [$box yMin] > $high} {
          continue
        }
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            if {[dict exists $shapes $layer]} {
              dict lappend shapes $layer $rect
            }
          }
        } elseif {[dict exists $shapes [[$box getTechLayer] getName]]} {
          dict lappend shapes [[$box getTechLayer] getName] $rect
          if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMax] - [$box xMin] > 100000} {
            dict lappend shapes strap $rect
          }
        }
      }
    }
  }
  return $shapes
}

proc boxes_meet_any {rects boxes gap} {
  foreach rect $rects {
    if {[boxes_meet $rect $boxes $gap]} {
      return 1
    }
  }
  return 0
}

proc boxes_meet {rect boxes gap} {
  lassign $rect x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 + $gap && $bx1 > $x0 - $gap && $by0 < $y1 + $gap && $by1 > $y0 - $gap} {
      return 1
    }
  }
  return 0
}

# Metal4 from a pin's stack to its track
proc trunk_jog {x y track} {
  return [list [expr {$x - 105}] [expr {min($y - 360, $track - 145)}] [expr {$x + 105}] \
    [expr {max($y + 360, $track + 145)}]]
}

# Lay out every trunk stage on a track of its own
# The stages of one clock fold back over each other along the band (the run to the centre passes over the
# half and quarter runs), so each stage is given the free track nearest to its driver's row, longest stages
# first. The tracks lie at the middle of the rows, 1 um clear of the rail via stacks, and never in a row
# that holds a Metal5 strap. A pin reaches its track by a stack of single cuts to Metal4 and a Metal4 jog,
# and a track is passed over where the jog would come near the grid's via stacks or another stage's jog.
# The vias with stretched pads give Metal2 to Metal4 their minimum area.
set trunk_vias_up {Via1_XY_s Via2_YX_s Via3_XY_s}
proc trunk_layout {} {
  set block [ord::get_db_block]
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(fast|bank|list)_trunk_} [$inst getName]]} {
      lappend ys [lindex [$inst getLocation] 1]
      set row_height [[$inst getMaster] getHeight]
    }
  }
  set low [expr {[tcl::mathfunc::min {*}$ys] - 10 * $row_height}]
  set high [expr {[tcl::mathfunc::max {*}$ys] + 11 * $row_height}]
  set grid [trunk_grid_shapes $low $high]
  set core [$block getCoreArea]

  set nets {}
  foreach net [trunk_stage_nets] {
    set half [expr {[trunk_width $net] / 2}]
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [concat [trunk_pin_point $iterm] [list $iterm]]
    }
    set points [lsort -integer -index 0 $points]
    set x0 [expr {[lindex $points 0 0] - $half}]
    set x1 [expr {[lindex $points end 0] + $half}]
    set driver [[$net getFirstOutput] getInst]
    set home [expr {[lindex [$driver getLocation] 1] + $row_height / 2}]
    lappend nets [list [expr {$x1 - $x0}] [$net getName] $net $points $x0 $x1 $half $home]
  }

  set tracks {}
  for {set y [expr {[tcl::mathfunc::min {*}$ys] - 9 * $row_height}]} {$y <= [tcl::mathfunc::max {*}$ys] + 9 * $row_height} \
      {incr y $row_height} {
    set middle [expr {$y + $row_height / 2}]
    if {![boxes_meet [list [$core xMin] [expr {$middle - 400}] [$core xMax] [expr {$middle + 400}]] [dict get $grid strap] 420]} {
      lappend tracks $middle
    }
  }

  # Tracks that each stage could take alone, and the stages with the fewest go first
  set ranked {}
  foreach record $nets {
    lassign $record length name net points x0 x1 half home
    set usable {}
    foreach track [lsort -integer -index 1 [lmap track $tracks {list $track [expr {abs($track - $home)}]}]] {
      set track [lindex $track 0]
      if {[boxes_meet [list $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]] [dict get $grid Metal5] 420]} {
        continue
      }
      set clear 1
      foreach point $points {
        if {[boxes_meet [trunk_jog {*}[lrange $point 0 1] $track] [dict get $grid Metal4] 300]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend usable $track
      }
    }
    lappend ranked [list [llength $usable] [expr {-$length}] $name $net $points $x0 $x1 $half $usable]
  }

  set taken [dict create]
  set jogs {}
  set layout {}
  foreach record [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ranked]]] {
    lassign $record count length name net points x0 x1 half usable
    set chosen ""
    foreach track $usable {
      set wire [list $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
      if {[dict exists $taken $track] && [boxes_meet $wire [dict get $taken $track] 420]} {
        continue
      }
      set own_jogs [lmap point $points {trunk_jog {*}[lrange $point 0 1] $track}]
      if {![boxes_meet_any $own_jogs $jogs 300]} {
        set chosen $track
        break
      }
    }
    if {$chosen eq ""} {
      error "clock trunks: no free track for $name ($count tracks clear of the grid)"
    }
    dict lappend taken $chosen $wire
    set jogs [concat $jogs $own_jogs]
    lappend layout [list $net $chosen $points $x0 $x1 $half]
  }
  return $layout
}

# Hold the trunk stages as special wires while the router works
# The router keeps set_net_routing only in part and reroutes the trunks in the ECO rounds, and a wire with
# status FIXED stalls it, so each stage is drawn as special wiring, which the router routes around and never
# touches. release_trunk_wires gives it back as ordinary routed wiring, which extraction reads.
proc hold_trunk_wires {} {
  set tech [ord::get_db_tech]
  set metal4 [$tech findLayer Metal4]
  set metal5 [$tech findLayer Metal5]
  set via4 [$tech findVia Via4_YX]
  set tracks [dict create]
  foreach record [trunk_layout] {
    lassign $record net track points x0 x1 half
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $metal5 $x0 [expr {$track - $half}] $x1 [expr {$track + $half}] NONE
    foreach point $points {
      lassign $point x y
      odb::dbSBox_create $swire $via4 $x $track NONE
      odb::dbSBox_create $swire $metal4 [expr {$x - 100}] [expr {min($y, $track) - 100}] [expr {$x + 100}] \
        [expr {max($y, $track) + 100}] NONE
      foreach via $::trunk_vias_up {
        odb::dbSBox_create $swire [$tech findVia $via] $x $y NONE
      }
    }
    dict incr tracks $track
  }
  puts "clock trunks: [dict size $tracks] tracks, [tcl::mathop::+ {*}[dict values $tracks]] trunk stages drawn and held"
}

# Give the held trunk stages back as ordinary routed wires of the same shapes
proc release_trunk_wires {} {
  set tech [ord::get_db_tech]
  set metal5 [$tech findLayer Metal5]
  set via4 [$tech findVia Via4_YX]
  set vias_down {}
  foreach via [lreverse $::trunk_vias_up] {
    lappend vias_down [$tech findVia $via]
  }
  set released 0
  foreach record [trunk_layout] {
    lassign $record net track points
    if {![$net isSpecial]} {
      error "clock trunks: [$net getName] was not held"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $metal5 ROUTED [[$net getNonDefaultRule] getLayerRule $metal5]
    set junctions {}
    foreach point $points {
      lappend junctions [$encoder addPoint [lindex $point 0] $track]
    }
    foreach point $points junction $junctions {
      lassign $point x y iterm
      $encoder newPath $junction ROUTED
      $encoder addTechVia $via4
      $encoder addPoint $x $y
      foreach via $vias_down {
        $encoder addTechVia $via
      }
      $encoder addITerm $iterm
    }
    $encoder end
    incr released
  }
  puts "clock trunks: $released trunk stages given back as routed wires"
}

# Width of a trunk wire on Metal5, from its non-default rule
proc trunk_width {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    error "clock trunks: [$net getName] has lost the trunk rule"
  }
  return [[$rule getLayerRule [[ord::get_db_tech] findLayer Metal5]] getWidth]
}
