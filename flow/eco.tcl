# Timing ECO on the routed layout

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set repair $::env(ECO_REPAIR)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_trunks.tcl
set start [clock milliseconds]
set block [ord::get_db_block]
puts "eco: $input to $output, $repair repair at [join $corners { and }], constraints [file tail $sdc]"

# Time the layout as it stands, on the parasitics that the stage before extracted from it
read_corners $input
report_clock_slack "before eco"
report_hold_slack "before eco"
report_tns

# Record every cell and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Take out the fill cells
remove_fillers

# Repair limits and setup, or hold alone
# Setup repair on global routes can leave a net over the fanout limit of 8, which only repair_design mends.
# The parasitics are sign-off's, scaled by corner, so the margins only cover the change that routing the
# repaired nets again brings, which took 0.056 ns of setup from a repair that aimed at 0.05 ns. The last
# setup misses are worth more than the little area that closing them takes, so the repair is told to spend
# area more freely than its default. Hold padding keeps 0.1 ns of setup in hand, because in the hold rounds
# it met an input path that routing then took below zero.
set step [clock milliseconds]
global_route -start_incremental
switch $repair {
  setup {
    repair_design -slew_margin 10 -cap_margin 80
    set_opt_config -area_per_period 50
    repair_timing -setup -setup_margin 0.15
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
  }
  hold {
    # ECO_HOLD_MARGIN lets a round pad to less than 0.1 ns (the revision's shift-mode round, flow/eco.mk)
    repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 0.1] -setup_margin 0.1
  }
  default {
    error "eco: unknown repair '$repair'"
  }
}
report_step_time "repair" $step

# Legalize only new and changed cells
# Every cell that the repair left alone is locked, so that legalizing moves none of its routed neighbours.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new_cells

# Find the nets that the repair touched
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
puts "eco: [llength [$block getInsts]] cells, [dict size $touched] nets to route again"

# Route the touched nets again
set step [clock milliseconds]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Hold the drawn clock trunks while the router works
# The ECO rounds route the whole layout again in detail, and the router would otherwise reroute the trunks.
hold_trunk_wires
detailed_route -output_drc $build/reports/${output}_drc.rpt -or_seed 1 -verbose 1
release_trunk_wires
check_antennas -report_file $build/reports/${output}_antennas.rpt
report_unrouted
report_step_time "route" $step

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage $output 1
write_verilog $build/$output.v

# Time the repaired layout
time_extracted $output "after eco"
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/${output}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/reports/${output}_hold.rpt

# Merge the GDS of the last round
if {[info exists ::env(ECO_GDS)] && $::env(ECO_GDS)} {
  set step [clock milliseconds]
  merge_gds $output
  report_step_time "GDS merge" $step
}
report_step_time "eco stage" $start
