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

# Legalize the trunk buffers and hold them in place
set step [clock milliseconds]
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}
puts "clock trunks: [llength $trunk_buffers] trunk cells"
report_step_time "trunks" $step

# Copy each register-group gate for every cluster of up to 24 of its registers
# A gate has drive 1. With one subtree behind each gate, a window entry's 53 registers came 0.95 ns after
# their gate, and the tap trees pad every free register to the latest gated branch. A copy beside each
# cluster of up to 24 registers shortens that branch, and every copy has the gate's enable and test enable.
proc split_cluster {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $index] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_cluster [lrange $sorted $half end] $size]]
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
  set clusters [split_cluster [sinks_of $gated_net] 24]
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

# Build the subtree of each register-group gate from the gate
# A net behind a gate gets a tree only when it is listed, and a tree built with its tap's would not be
# balanced against it. The subtrees are therefore built first, each from its gate's place beside its group,
# and the tap trees below then balance them, the time behind each gate included, against the free registers.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]] || [string match u_clkgen.* [$inst getName]]} {
    continue
  }
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "clock gates: [llength $gated_nets] gated nets for their own subtrees"
set step [clock milliseconds]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 8 -max_skew 0.1 -apply_ndr none
report_step_time "gate subtrees" $step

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

# Buffer the registers of a clock gate that the tree builder left without a tree, and pad them to the tap
# A gate with a few registers gets no tree. Where they lie apart, as the skid entries of a lane whose pins
# are split over two gaps, the weak gate alone drove 0.43 ns edges 400 um away, and with the far ones
# buffered the near ones came 0.56 ns before their tap's mean. All of them therefore go behind one buffer
# at the gate, which is then padded to the mean arrival of the tap's registers. The last pad drives the long
# wire, so the pads are strong buffers (a weak one left 208 ps edges).
set treeless {}
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]] || [string match u_clkgen.* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set pins {}
  set spread 0
  set tree 0
  foreach iterm [sinks_of [[$inst findITerm GCLK] getNet]] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set tree 1
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > [dbu 100.0]} {
      set spread 1
    }
    lappend pins [get_pins [string map {[ \\[ ] \\]} "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]]
  }
  if {$tree || !$spread} {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [microns $gate_x] [microns $gate_y]] \
    -buffer_name clock_far_$::pad_count -net_name clock_far_$::pad_count]
  incr ::pad_count
  lappend treeless [list $inst [[[$inst findITerm GCLK] getNet] getName]]
  puts "clock gate [plain_name $inst]: [llength $pins] registers behind a buffer"
}

# Pad the buffered gates' registers to their tap
estimate_parasitics -placement
foreach entry $treeless {
  lassign $entry gate
  set tap_net [[$gate findITerm CLK] getNet]
  while {![dict exists $tap_sinks [$tap_net getName]]} {
    set driver [[$tap_net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      error "clock gate [plain_name $gate]: no tap above it"
    }
    set tap_net [[$driver findITerm A] getNet]
  }
  set registers [leaf_sinks [[$gate findITerm GCLK] getNet]]
  set branch [[lindex $registers 0] getNet]
  pad_to [plain_name $gate] $branch $registers [mean_arrival [dict get $tap_sinks [$tap_net getName]]] sg13g2_buf_8
}

# Pad early taps to the latest tap of their clock
set step [clock milliseconds]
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
  if {[string match clock_pad_* [$inst getName]] || [string match clock_far_* [$inst getName]] || [lsearch -exact $trunk_buffers $inst] >= 0} {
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
