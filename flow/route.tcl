# Routing

set input 4_cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]

source $flow_dir/clock_trunks.tcl

# Keep the global routes of the clock trunk stages on Metal5
# The stages are drawn before detailed routing, so their global routes only hold the room and price the
# wires for the repairs below. The tap nets, which run north and south into their leaf trees, keep Metal4.
proc hold_trunk_routes {} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![regexp {^clk_(fast|bank|list)_trunk_} $name]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
      error "hold_trunk_routes: trunk net $name has lost the trunk rule"
    }
    if {[regexp {_tap[0-7]_net$} $name]} {
      set_net_routing -layers Metal4-Metal5 [get_nets $name]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set_net_routing -layers Metal5 -max_length [expr {1.1 * [microns $span] + 20.0}] [get_nets $name]
    incr held
  }
  if {$held == 0} {
    error "hold_trunk_routes: no clock trunk nets"
  }
  puts "clock trunks: $held trunk nets held to Metal5"
}

# Route globally
set_route_capacity
hold_trunk_routes
global_route -congestion_report_file $build/reports/5_route_congestion.rpt
report_step_time "global route" $start

# Repair timing on global routes
# Hold is padded to 0.05 ns rather than zero, so that the step from global-route estimates to
# extracted wires cannot leave the SRAM address and control pins short.
set step [clock milliseconds]
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_clock_slack "global route"
report_hold_slack "global route"
report_step_time "global route repair" $step

# Repair antennas on the global routes
set step [clock milliseconds]
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
report_step_time "antenna repair" $step

# Draw the trunk stages, route the other nets in detail, and give the trunks back as routed wires
set step [clock milliseconds]
hold_trunk_wires
detailed_route -output_drc $build/reports/5_route_drc.rpt -or_seed 1 -verbose 1
release_trunk_wires
report_step_time "detailed route" $step

# Check antennas on the routed nets
check_antennas -report_file $build/reports/5_route_antennas.rpt
report_unrouted

save_stage 5_route
report_step_time "routing stage" $start
