# Scan chain stitch

set stitch_start [clock milliseconds]
set block [ord::get_db_block]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "scan stitch: the design has no scan_in ports"
}

# Find the clock source behind a pin, through buffers, inverters and clock gates
# The walk stops at the clock generator's cells, so that a flop names the divider gate or mux that
# clocks it.
set clock_sources [dict create]
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set first [$net getName]
  if {![dict exists $::clock_sources $first]} {
    dict set ::clock_sources $first [trace_clock $net]
  }
  return [dict get $::clock_sources $first]
}
proc trace_clock {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_clkgen.* [plain_name $inst]]} {
      return [plain_name $inst]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [plain_name $inst]
    }
  }
  return ""
}

# Collect scan flops by clock domain
# Flops behind the fabric clock mux are kept apart from the core, because a chain link between
# the two is a crossing with no hold check in the functional mode.
set scan_masters [dict values $scan_twins]
set fabric {}
set core {}
set bank {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {[string match u_clkgen.u_hclk_mux.* $source]} {
    lappend fabric $inst
  } else {
    lappend core $inst
  }
  if {[string match u_clkgen.u_bank_gate.* $source]} {
    lappend bank $inst
  }
}
set flop_count [expr {[llength $fabric] + [llength $core]}]
puts "scan stitch: $flop_count flops, [llength $fabric] of them on the fabric clock, $chain_count chains"

# Order flops along one serpentine over the core
# Columns of about 40 um run up and down in turn, so each cut of the path is one compact area.
set core_box [$block getCoreArea]
set column_width [dbu 40.0]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set column [expr {($x - [$::core_box xMin]) / $::column_width}]
  set along [expr {$column % 2 == 0 ? $y : -$y}]
  return [list $column $along]
}
proc by_serpentine {a b} {
  lassign [serpentine_key $a] column_a along_a
  lassign [serpentine_key $b] column_b along_b
  if {$column_a != $column_b} {
    return [expr {$column_a < $column_b ? -1 : 1}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}
set path [lsort -command by_serpentine [concat $fabric $core]]

# Share the flops out into balanced chains
set base [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set chain_starts {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_starts $position
  incr position [expr {$base + ($chain < $longer ? 1 : 0)}]
}
lappend chain_starts $flop_count

# Recognize synchronizer flops by their instance names
proc is_synchronizer {inst} {
  return [regexp {(^|\.)u_\w*sync\w*(\[\d+\])?\.} [plain_name $inst]]
}

# Tell flops whose reset pin is tied off
# Synthesis may share a tie cell through buffers, so the driver is traced back through them.
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Move the last flop of a list that is no synchronizer and has a reset to its end
# A chain that ends on a flop without a reset leaves scan_out unknown after reset while scan_en is low.
proc end_on_plain_flop {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    if {![is_synchronizer $inst] && [has_reset $inst]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: a chain or segment holds no reset flop outside the synchronizers"
  }
  set moved [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $moved]]
}

# Gather the fabric flops into one run between two bank clock flops
# The run starts the chain where the first fabric flop falls, behind the bank flop nearest to it, and ends
# in the bank flop nearest to its last flop. Both links between the domains are then hclk to clk_bank
# crossings, which the constraints bound, and neither touches a synchronizer. A fabric flop right behind a
# scan_in port would take a crossing from the port's clock that nothing bounds.
proc nearest_bank_flop {target taken} {
  lassign [$target getLocation] target_x target_y
  set best ""
  foreach inst $::bank {
    if {[is_synchronizer $inst] || [lsearch -exact $taken $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "scan stitch: no bank clock flop is left to border the fabric flops"
  }
  return $best
}
if {[llength $fabric] > 0} {
  set ordered_fabric [end_on_plain_flop [lsort -command by_serpentine $fabric]]
  set first [lsearch -exact $path [lindex $ordered_fabric 0]]
  for {set chain 0} {[lindex $chain_starts [expr {$chain + 1}]] <= $first} {incr chain} {}
  lassign [nearest_bank_flop [lindex $ordered_fabric 0] {}] sender sender_distance
  lassign [nearest_bank_flop [lindex $ordered_fabric end] [list $sender]] receiver receiver_distance
  set rest {}
  foreach inst $path {
    if {[lsearch -exact $fabric $inst] < 0 && $inst ne $sender && $inst ne $receiver} {
      lappend rest $inst
    }
  }
  set at [lindex $chain_starts $chain]
  set path [concat [lrange $rest 0 [expr {$at - 1}]] [list $sender] $ordered_fabric [list $receiver] \
    [lrange $rest $at end]]
  puts [format "scan stitch: the fabric flops follow %s (%.0f um) and lead into %s (%.0f um)" \
    [plain_name $sender] [microns $sender_distance] [plain_name $receiver] [microns $receiver_distance]]
}

# Cut the path into chains that end on plain flops
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lrange $path [lindex $chain_starts $chain] [expr {[lindex $chain_starts [expr {$chain + 1}]] - 1}]]
  lappend chains [end_on_plain_flop $flops]
}

# Give a flop's output pin a net
set scan_q_count 0
proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[incr ::scan_q_count]"]
    $pin connect $net
  }
  return $net
}

# Buffer a port onto a net, reusing a buffer that synthesis put there
proc port_buffer {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      break
    }
  }
  if {$buffer eq ""} {
    # Name the buffer without brackets, which parasitics files would read as a bus index
    set plain [string map {[ _ ] {}} $port_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${plain}_buffer"]
    set other [odb::dbNet_create $block "${plain}_buffered"]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $other
    } else {
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $other
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $other
    }
  }

  # Place the buffer 10 um inside the pin, so that a wire joins the two
  # A buffer that synthesis put on the port is moved there too. Held where the placer left it, one drove
  # 426 fF of wire to scan_out[1], and the hold on it kept repair away. The buffer stays FIRM through the
  # incremental placement, which otherwise pulls it back towards its chain, and placement frees it after.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set inset [dbu 10.0]
  if {$y - [$die yMin] < $inset} {
    incr y $inset
  } elseif {[$die yMax] - $y < $inset} {
    incr y -$inset
  } elseif {$x - [$die xMin] < $inset} {
    incr x $inset
  } else {
    incr x -$inset
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend ::scan_port_buffers $buffer
  return $buffer
}

# Wire each chain from scan_in through SCD and Q to scan_out
set scan_port_buffers {}
set order_file $build/scan_chains.txt
set order [open $order_file w]
puts $order "# Scan chain order, written by the flow's scan stitch"
puts $order "# chain position flop"
set joined_domains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set in_buffer [port_buffer "scan_in\[$chain\]"]
  set link [[$in_buffer findITerm X] getNet]
  set position 0
  set previous ""
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $link
    if {$previous ne "" && ([lsearch -exact $fabric $previous] < 0) != ([lsearch -exact $fabric $inst] < 0)} {
      lappend joined_domains "[plain_name $previous] -> [plain_name $inst]"
    }
    puts $order "$chain $position [plain_name $inst]"
    set link [output_net $inst]
    set previous $inst
    incr position
  }
  $in_buffer setDoNotTouch 1
  set out_buffer [port_buffer "scan_out\[$chain\]"]
  set out_input [$out_buffer findITerm A]
  $out_input disconnect
  $out_input connect $link
  $out_buffer setDoNotTouch 1
  puts "chain $chain: [llength $flops] flops, ends on [plain_name [lindex $flops end]]"
}
close $order
puts "scan stitch: order written to $order_file"
foreach link $joined_domains {
  puts "scan stitch: link between clock domains: $link"
}

# Remove buffers and then tie cells that the rewired scan outputs left without loads
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return 1
      }
    }
  }
  return 0
}
set removed 0
foreach pattern {sg13g2_buf_* sg13g2_tie*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && ![has_loads $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "scan stitch: $removed cells without loads removed"
report_step_time "scan stitch" $stitch_start
