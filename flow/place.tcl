# Placement

set input 2_floorplan
source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

# Free scan_en for buffering
# The functional constraints hold scan_en at 0, and a port under case analysis gets neither a port
# buffer nor a tree. The constraints are read again once its tree is built.
unset_case_analysis [get_ports scan_en]

# Buffer every port
buffer_ports -inputs -outputs

# Buffer the core reset, which buffer_ports leaves out
# The buffer is held, because repair would otherwise take it out again.
insert_buffer -buffer_cell sg13g2_buf_4 -net rst_n -buffer_name rst_n_port -net_name rst_n_port
foreach iterm [[[ord::get_db_block] findNet rst_n] getITerms] {
  if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    error "placement: rst_n still reaches [plain_name [$iterm getInst]] unbuffered"
  }
  [$iterm getInst] setDoNotTouch 1
}

# Weight the gated clock nets
# Placed by their data alone, the fields of a window or merge entry spread over up to 1.5 mm, and the clock
# tree then copies the group's gate for every 100 um cluster of its registers. A weight of 4 on each gate's
# net draws each group together, and the tree needs a third fewer copies. On the four-lane placement weights
# of 3 and 8 let the second pass diverge (setup -2.0 ns or worse), where 2, 4 and 5 did not, so check the
# setup below after a change of netlist.
set group_weight 4
set group_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match u_clkgen.* [$inst getName]]} {
    lappend group_gates $inst
    [[$inst findITerm GCLK] getNet] setWeight $group_weight
  }
}
puts "placement: [llength $group_gates] gated clock nets weighted $group_weight"

# Place globally for timing
# At 62% the rows outside the SRAMs hold cells at about 47% on average, so a target of 60% lets
# units pack near their pins and still leaves room for the tree and repair.
set step [clock milliseconds]
global_placement -timing_driven -density 0.60
report_step_time "global placement" $step

# Start guided cells inside their guides
# The placer takes regions only as fences, so guides act as start positions for the second pass.
source $build/2_floorplan_guides.tcl
pull_into_guides

# Hold the clock and reset generators at the west end
# The divider gates start every core clock next to clk_fast, so the placer may not pull them
# towards the middle of their loads.
set west_cells [guide_members [lsearch -inline -index 0 $guides west]]

# Hold the logic of the divider gates' enables beside the gates
# Synthesis flattens that logic into cells without the divider's prefix, so the guide misses them. On run
# t2 the placer pulled the list gate's enable gate 0.7 mm east towards the reset bypass, and the enable,
# launched at the full insertion and captured at the gate beside the pin, missed by 0.074 ns. Every
# combinational cell between the registers and a divider gate's enable therefore starts at the gate.
proc enable_cone {net depth} {
  set cells {}
  if {$depth == 0 || $net eq "NULL"} {
    return $cells
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $cells
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
    return $cells
  }
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set cells [concat $cells [enable_cone [$iterm getNet] [expr {$depth - 1}]]]
    }
  }
  return $cells
}
set enable_cells {}
foreach gate [cells_under u_clkgen.] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  foreach inst [enable_cone [[$gate findITerm GATE] getNet] 8] {
    if {[lsearch -exact $west_cells $inst] >= 0 || [lsearch -exact $enable_cells $inst] >= 0} {
      continue
    }
    $inst setLocation $gate_x $gate_y
    lappend enable_cells $inst
  }
}
puts "placement: [llength $enable_cells] enable cells of the divider gates held beside them"
set west_cells [concat $west_cells $enable_cells]
foreach inst $west_cells {
  $inst setPlacementStatus FIRM
}

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

# Place again from there, with the chains
set step [clock milliseconds]
global_placement -timing_driven -incremental -density 0.60
foreach inst [concat $west_cells $scan_port_buffers] {
  $inst setPlacementStatus PLACED
}
report_step_time "incremental placement" $step

# Report how far the gated groups spread
# The weights are taken off again, since they are meant for the placer alone.
set spreads {}
foreach gate $group_gates {
  set net [[$gate findITerm GCLK] getNet]
  $net setWeight 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend spreads [microns [expr {$width + $height}]]
}
set spreads [lsort -real $spreads]
puts [format "placement: gated groups %.0f um wide plus high at the median, %.0f um at most" \
  [lindex $spreads [expr {[llength $spreads] / 2}]] [lindex $spreads end]]

# Add the spare cells for metal-only ECOs, out of the chains
source $flow_dir/spare_cells.tcl

# Repair slew, load and fanout
set step [clock milliseconds]
# Keep 80% of each capacitance limit in hand, which allows a drive-1 cell 60 fF.
estimate_parasitics -placement
repair_design -cap_margin 80
read_sdc $sdc
set_max_transition $design_transition [current_design]
report_step_time "repair" $step

# Legalize and refine
set step [clock milliseconds]
detailed_placement
improve_placement
check_placement
report_step_time "detailed placement" $step

# Report area and timing
estimate_parasitics -placement
report_design_area
report_spare_totals placed
report_clock_slack placed
report_hold_slack placed
report_tns
report_check_types -violators > $build/reports/3_place_checks.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/3_place_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/reports/3_place_worst.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end > $build/reports/3_place_hold.rpt

# Report how well the guides held
report_guides

# Route globally to judge congestion
set_route_capacity
set step [clock milliseconds]
global_route -allow_congestion -congestion_report_file $build/reports/3_place_congestion.rpt
report_step_time "congestion estimate" $step

save_stage 3_place
save_picture 3_place
report_step_time "placement stage" $start
