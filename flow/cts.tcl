# Clock tree

set input 3_place
source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]
set block [ord::get_db_block]

# Find the core and the middle band
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set row_height 3.78
set band_y0 $core_y0
set band_y1 $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_y0 [expr {max($band_y0, [microns [$box yMax]])}]
  } else {
    set band_y1 [expr {min($band_y1, [microns [$box yMin]])}]
  }
}
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
puts [format "clock trunks: middle band %.1f to %.1f um" $band_y0 $band_y1]

source $flow_dir/clock_trunks.tcl
# Repeat the trunk every eighth of the core length on its run to the centre
set trunk_step [expr {$core_width / 8.0}]

# Build the three matched trunks side by side
set gates {
  clk_fast u_clkgen.u_fast_gate.u_cell
  clk_bank u_clkgen.u_bank_gate.u_cell
  clk_list u_clkgen.u_list_gate.u_cell
}
set clock_taps [dict create]
set clock_roots [dict create]
set index 0
foreach {clock gate_name} $gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock trunks: no divider gate $gate_name"
  }
  set root [[$gate findITerm GCLK] getNet]
  set y [expr {$band_middle + ($index - 1) * 2 * $row_height}]
  dict set clock_roots $clock $root
  dict set clock_taps $clock [build_trunk $clock $root $y]
  incr index
}

# Move the fabric clock mux to the fabric
# hclk enters in the south centre, so the mux is placed beside its pin, and clk_fast, which the mux
# selects only in test mode, is repeated there from a buffer beside the clk_fast pin. That buffer keeps
# the long run off the port net, whose slew would otherwise slow the three divider gates.
set mux [$block findInst u_clkgen.u_hclk_mux.u_cell]
set hclk_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set hclk_x [microns [$hclk_box xMin]]
$mux setLocation [dbu $hclk_x] [dbu [snap_to_row [expr {$core_y0 + 8 * $row_height}]]]
set test_input [$mux findITerm A1]
set fast_port_net [$test_input getNet]
$test_input disconnect
set test_y [expr {$band_middle - 6 * $row_height}]
set test_net [add_trunk_buffer hclk_test_port [expr {$core_x0 + 12.0}] $test_y $fast_port_net]
set test_net [add_trunk_run hclk_test [expr {$core_x0 + 12.0}] $hclk_x $test_y $test_net]
set test_net [add_trunk_buffer hclk_test_south $hclk_x [expr {($core_y0 + $band_middle) / 2.0}] $test_net]
$test_input connect $test_net
set hclk_net [[$mux findITerm X] getNet]

# Check that only the divider gates hang on the clock pin
# The divider and reset synchronizer flops run behind the fast gate, so every register reaches a trunk.
foreach iterm [$fast_port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [lsearch -exact $trunk_buffers $inst] >= 0 || [string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  error "clock trunks: [plain_name $inst] hangs on the clk_fast pin ahead of the gates"
}

# Route the trunks four times as wide and double spaced on Metal4 and Metal5
# A trunk stage drives over a millimetre of wire, whose resistance rules its delay: at single width the taps
# came 0.29 ns later than at double width, and at four times 0.15 ns earlier.
# The rule goes on before the leaf trees, so that padding is timed on the wires that will be routed.
# Tap nets get it after the leaf trees, because the nets that the tree builder adds behind a net take
# over its layers.
set tap_net_names {}
foreach clock [dict keys $clock_taps] {
  foreach net [dict get $clock_taps $clock] {
    lappend tap_net_names [$net getName]
  }
}
create_ndr -name clock_trunk -width {Metal4:Metal5 *4} -spacing {Metal4:Metal5 *2}
set ruled 0
foreach net $trunk_nets {
  if {[lsearch -exact $tap_net_names [$net getName]] >= 0} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
  incr ruled
}
puts "clock trunks: $ruled nets on the trunk rule above the taps"

# Fix the trunk cells on their clock's row before the other cells are legalized
# Each trunk stage is drawn at routing as a straight Metal5 wire, and its pins reach it through Metal4
# jogs across the rows, so no trunk cell may be moved by legalizing. The trunks of clk_bank and clk_list
# stand 30 and 60 um east of clk_fast's from the first repeater on, so that no jog runs into another
# clock's pins (the gate buffer and root stay beside their weak gate), and a cell is moved
# east, a site at a time, past any other trunk cell and until its pins are 2 um clear of the TopMetal1
# straps, under which the rail via stacks would block the jogs.
set step [clock milliseconds]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strap_xs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend strap_xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
if {[llength $strap_xs] == 0} {
  error "clock trunks: no TopMetal1 strap in the grid"
}
proc trunk_pins_clear {inst strap_xs} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set x [lindex [trunk_pin_point $iterm] 0]
    foreach strap_x $strap_xs {
      if {abs($x - $strap_x) < 2000} {
        return 0
      }
    }
  }
  return 1
}
set fixed_trunk_cells {}
foreach inst $trunk_buffers {
  if {![regexp {^clk_(fast|bank|list)_trunk_} [$inst getName] -> clock_name]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![regexp {_(gate_buffer|root)$} [$inst getName]]} {
    set x [expr {$x + [lsearch {fast bank list} $clock_name] * [dbu 30.0]}]
  }
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set width [[$inst getMaster] getWidth]
  set row_orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      set row_orient [$row getOrient]
      break
    }
  }
  if {$row_orient eq ""} {
    error "clock trunks: no row holds [$inst getName] at ([microns $x], [microns $y]) um"
  }
  $inst setOrient $row_orient
  set placed 0
  while {!$placed} {
    set placed 1
    foreach other $fixed_trunk_cells {
      lassign [$other getLocation] other_x other_y
      set other_end [expr {$other_x + [[$other getMaster] getWidth]}]
      if {$other_y == $y && $x < $other_end && $other_x < $x + $width} {
        set x $other_end
        set placed 0
      }
    }
    $inst setLocation $x $y
    if {$placed && ![trunk_pins_clear $inst $strap_xs]} {
      incr x $site_width
      set placed 0
    }
  }
  $inst setPlacementStatus FIRM
  lappend fixed_trunk_cells $inst
}

# Legalize the other trunk buffers and hold them in place
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}
puts "clock trunks: [llength $trunk_buffers] trunk cells"
report_step_time "trunks" $step

# Copy each register-group gate for every cluster of up to 8 of its registers within 100 um
# A gate has drive 1. With one subtree behind each gate, a window entry's 53 registers came 0.95 ns after
# their gate, and the tap trees pad every free register to the latest gated branch. A copy beside each
# cluster shortens that branch, and every copy has the gate's enable and test enable. Clusters cut by count
# alone spread over several hundred microns in some groups (lane decide and final registers, window data),
# whose branches ran 0.84 ns behind the gate on t3 and set the latest tap of each clock; a cluster is
# therefore also cut until its bounding box is at most 100 um wide plus high.
# Since placement holds each group together, most clusters reach the count before the span. A gate that
# then drove three leaf buffers over 100 um came 0.07 ns later than any branch of the spread placement, and
# clk_bank missed 3.0 ns, so each gate and copy drives one leaf of up to 8 registers.
set copy_size 8
set copy_span 100.0

# Half-perimeter of a set of sinks' places, in database units, and the sinks sorted along the longer side
proc spread_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return [list [expr {$width + $height}] $sorted]
}

# Halve a set of sinks along its longer side until each part has at most size sinks within span microns
proc split_cluster {iterms size span} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  lassign [spread_of $iterms] extent sorted
  if {[llength $iterms] <= $size && $extent <= [dbu $span]} {
    return [list $iterms]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_cluster [lrange $sorted $half end] $size $span]]
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set group_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master && ![string match u_clkgen.* [$inst getName]]} {
    lappend group_gates $inst
  }
}
set copies 0
foreach inst $group_gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set clusters [split_cluster [sinks_of $gated_net] $copy_size $copy_span]
  set number 0
  foreach cluster [lrange $clusters 1 end] {
    incr number
    set copy [odb::dbInst_create $block $gate_master [$inst getName]_copy$number]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_copy$number]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[centre_of $cluster]
    $copy setPlacementStatus PLACED
    incr copies
  }
  $inst setLocation {*}[centre_of [lindex $clusters 0]]
}
puts "clock gates: [llength $group_gates] register-group gates, $copies copies added"
detailed_placement

# Build the subtree of each register-group gate by hand: a leaf buffer beside each cluster of up to 8 of
# its registers, driven by the gate itself
# The tree builder gave each gate a root buffer and up to three levels below it (0.46 ns behind the gate
# on the latest register of t3), where one level of buffers serves a cluster of 24 registers; on some
# 4,200 gates it also ran out of memory. With one leaf buffer a cluster each gate and copy drives one
# buffer, and the tap trees below then balance the gated branches, the time behind each gate and its
# buffers included, against the free registers. The leaves are held, since the later steps would size or
# remove cells that were put in by hand.
# Cut a set of sinks along its longer side into the fewest parts of at most size sinks
proc split_even {iterms size} {
  set count [llength $iterms]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $iterms]
  }
  set sorted [lindex [spread_of $iterms] 1]
  set first [expr {int(round($count * ($parts / 2) / double($parts)))}]
  return [concat [split_even [lrange $sorted 0 [expr {$first - 1}]] $size] \
    [split_even [lrange $sorted $first end] $size]]
}

set leaf_cell sg13g2_buf_8
set leaf_count 0
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]] || [string match u_clkgen.* [$inst getName]]} {
    continue
  }
  incr gate_count
  foreach cluster [split_even [sinks_of [[$inst findITerm GCLK] getNet]] 8] {
    set pins {}
    foreach iterm $cluster {
      lappend pins [get_pins [string map {[ \\[ ] \\]} "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]]
    }
    lassign [centre_of $cluster] x y
    set name clock_leaf_$leaf_count
    insert_buffer -buffer_cell $leaf_cell -load_pins $pins -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name $name
    incr leaf_count
  }
}
puts "clock gates: $leaf_count leaf buffers ($leaf_cell) behind $gate_count register-group gates"
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Build the leaf trees below the taps, bounded in skew
set leaf_nets {}
foreach clock [dict keys $clock_taps] {
  foreach net [dict get $clock_taps $clock] {
    lappend leaf_nets [$net getName]
  }
}
lappend leaf_nets [$hclk_net getName]
puts "clock trunks: [llength $leaf_nets] nets for the leaf trees"
set tap_sinks [dict create]
foreach clock [dict keys $clock_taps] {
  foreach net [dict get $clock_taps $clock] {
    dict set tap_sinks [$net getName] [sinks_of $net]
  }
}
# The skew bound is kept at 0.2 ns, because routed wires added up to 0.14 ns to the estimated skew.
set step [clock milliseconds]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -sink_clustering_size 8 -max_skew 0.2 -apply_ndr none
report_step_time "leaf trees" $step

# Pad early taps to the latest tap of their clock
set step [clock milliseconds]
estimate_parasitics -placement
set clock_sinks [dict create]
foreach clock [dict keys $clock_taps] {
  dict set clock_sinks $clock {}
  set latest 0.0
  foreach net [dict get $clock_taps $clock] {
    set latest [expr {max($latest, [mean_arrival [dict get $tap_sinks [$net getName]]])}]
  }
  foreach net [dict get $clock_taps $clock] {
    set sinks [dict get $tap_sinks [$net getName]]
    pad_to [$net getName] $net $sinks $latest sg13g2_buf_8
    dict set clock_sinks $clock [concat [dict get $clock_sinks $clock] $sinks]
  }
}

# Pad early clocks at their root to the latest clock
set latest 0.0
foreach clock [dict keys $clock_sinks] {
  set latest [expr {max($latest, [mean_arrival [dict get $clock_sinks $clock]])}]
}
# A strong pad behind a weak gate only sharpens the edge and adds nothing, so the root pads are small.
foreach clock [dict keys $clock_sinks] {
  pad_to $clock [dict get $clock_roots $clock] [dict get $clock_sinks $clock] $latest sg13g2_buf_2
}

report_step_time "padding" $step

# Legalize and hold the tree cells that were placed here
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]] || [lsearch -exact $trunk_buffers $inst] >= 0} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "clock trunks: $held trunk and pad buffers held"

# Give the tap nets the trunk rule
set ruled 0
foreach clock [dict keys $clock_taps] {
  foreach net [dict get $clock_taps $clock] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers Metal4-Metal5 [get_nets [$net getName]]
    incr ruled
  }
}
puts "clock trunks: $ruled tap nets on the trunk rule"

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_max_transition $design_transition [current_design]

# Repair setup and hold on the tree
set step [clock milliseconds]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 0.03
detailed_placement
check_placement
report_step_time "repair" $step

# Report the tree and timing
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency > $build/reports/4_cts_latency.rpt
foreach clock [dict keys $clock_sinks] {
  puts [format "clock %s: mean arrival %.3f ns over %d sinks" $clock \
    [mean_arrival [dict get $clock_sinks $clock]] [llength [dict get $clock_sinks $clock]]]
}
report_clock_slack "clock tree"
report_worst_slack -min
report_design_area

save_stage 4_cts
report_step_time "clock tree stage" $start
