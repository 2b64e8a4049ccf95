# Floorplan

set input ""
source [file join [file dirname [info script]] setup.tcl]
set start [clock milliseconds]
set block [ord::get_db_block]

# Sum cell and macro area, counting each flop at its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getArea] / 1e6}]
    lappend macros $inst
    continue
  }
  if {[dict exists $scan_twins $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
  }
  set cell_area [expr {$cell_area + [$master getArea] / 1e6}]
}
puts [format "cells %.0f um2 with scan flops, macros %.0f um2 (%d)" $cell_area $macro_area [llength $macros]]

# Take the frozen four-lane core
# The outline was sized at 62% and 4:1 from the four-lane netlist's cells with scan flops (2,068,278 um2)
# and the SRAMs (2,563,645 um2), rounded to whole rows and sites, and stays fixed for the release.
set core_margin 10.0
set site_width 0.48
set row_height 3.78
set sites 11389
set rows 362
# Start the core on the site grid, so that the margins are exact and the die corner sits just off the origin.
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list [expr {$core_x0 - $core_margin}] [expr {$core_y0 - $core_margin}] \
    [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2), utilization %.2f%%" $core_width $core_height \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}] \
  [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make tracks on the cells' grid
# The platform's own Metal1 to Metal5 pitches miss the cell pins, which slows the router by a third.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# Sort the macros into the two strips
# North: row banks with the spill buffer in the middle. South: column banks outside, list banks at the centre gap.
proc macro_under {wrapper_pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match "$wrapper_pattern.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set rowbanks [macro_under u_rowbank*]
set colbanks [macro_under u_colbank*]
set listbanks [macro_under u_listbank*]
set spill [macro_under u_spillbuf]
set half [expr {[llength $rowbanks] / 2}]
set north [concat [lrange $rowbanks 0 [expr {$half - 1}]] $spill [lrange $rowbanks $half end]]
set half [expr {[llength $colbanks] / 2}]
set south_west [concat [lrange $colbanks 0 [expr {$half - 1}]] [lindex $listbanks 0]]
set south_east [concat [lrange $listbanks 1 end] [lrange $colbanks $half end]]
set placed [concat $north $south_west $south_east]
if {[llength $placed] != [llength $macros]} {
  error "floorplan: [llength $macros] macros, but the strips hold [llength $placed]"
}

proc width_of {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [microns [[$inst getMaster] getWidth]]}]
  }
  return $total
}

proc snap_x {x {direction up}} {
  set sites [expr {($x - $::core_x0) / $::site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$::core_x0 + $sites * $::site_width}]
}

# Place the north strip, pins facing south
# The SRAMs have every signal pin on their lower edge, so R0 faces them into the middle band.
set halo 10.0
set min_spacing 40.0
set lane_gap [expr {($core_width - [width_of $north]) / ([llength $north] - 1)}]
if {$lane_gap < $min_spacing} {
  error [format "floorplan: lane gaps of %.1f um are under %.0f um" $lane_gap $min_spacing]
}
set x $core_x0
set lane_gaps {}
foreach inst $north {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set left [snap_x $x]
  if {$inst eq [lindex $north end]} {
    set left [expr {$core_x1 - $width}]
  }
  place_macro -macro_name [$inst getName] -location [list $left [expr {$core_y1 - $height}]] -orientation R0 -exact
  if {$inst ne [lindex $north 0]} {
    lappend lane_gaps [list $gap_start $left]
  }
  set gap_start [expr {$left + $width}]
  set x [expr {$x + $width + $lane_gap}]
}
puts [format "north strip: lane gaps of %.1f um" $lane_gap]

# Place the south strip, pins facing north
# MX mirrors the lower pin edge to the top, where the band is.
set centre_target 900.0
set south_count [expr {[llength $south_west] + [llength $south_east]}]
set south_free [expr {$core_width - [width_of $south_west] - [width_of $south_east]}]
set spacing [expr {max($min_spacing, ($south_free - $centre_target) / ($south_count - 2))}]
set centre_gap [expr {$south_free - $spacing * ($south_count - 2)}]
# The centre gap takes 191 pins and the AHB and result stages, which need about 400 um.
set centre_minimum 400.0
if {$centre_gap < $centre_minimum} {
  set width_needed [expr {$core_width - $centre_gap + $centre_minimum}]
  error [format "floorplan: the south centre gap of %.1f um is under %.0f um; the strip needs a core %.0f um wide, which is %.1f%% utilization" \
    $centre_gap $centre_minimum $width_needed [expr {100.0 * ($cell_area + $macro_area) / ($width_needed * $width_needed / 4.0)}]]
}
set x $core_x0
foreach inst $south_west {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] $core_y0] -orientation MX -exact
  set x [expr {[snap_x $x] + [microns [[$inst getMaster] getWidth]] + $spacing}]
}
set centre_start [expr {$x - $spacing}]
set x $core_x1
foreach inst [lreverse $south_east] {
  set width [microns [[$inst getMaster] getWidth]]
  set left [expr {$inst eq [lindex $south_east end] ? $x - $width : [snap_x [expr {$x - $width}] down]}]
  place_macro -macro_name [$inst getName] -location [list $left $core_y0] -orientation MX -exact
  set x [expr {$left - $spacing}]
}
set centre_end [expr {$x + $spacing}]
puts [format "south strip: spacing %.1f um, centre gap %.1f um" $spacing [expr {$centre_end - $centre_start}]]

# Fix the macros and keep a halo free of cells
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_x0, [microns [$box xMin]] - $halo)}] [expr {max($core_y0, [microns [$box yMin]] - $halo)}] \
    [expr {min($core_x1, [microns [$box xMax]] + $halo)}] [expr {min($core_y1, [microns [$box yMax]] + $halo)}]]
}
# Cut rows around the macros
# Row pieces shorter than 80 um, as in the 40 um channels of the south strip, may meet no TopMetal1 strap
# of one net, so they are dropped rather than left with rails that nothing feeds.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 80

# Find the middle band between the strips
set sram_height [microns [[[lindex $north 0] getMaster] getHeight]]
set band_y0 [expr {$core_y0 + $sram_height + $halo}]
set band_y1 [expr {$core_y1 - $sram_height - $halo}]
puts [format "middle band %.1f um" [expr {$band_y1 - $band_y0}]]

# Give each gap to the lane whose share of the length holds its centre
proc ports_matching {args} {
  set found {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $found]
}
set lanes [llength [ports_matching lane_valid*]]
set lane_length [expr {$core_width / $lanes}]
for {set k 0} {$k < $lanes} {incr k} {
  set gaps_of_lane($k) {}
}
foreach gap $lane_gaps {
  lassign $gap gap_x0 gap_x1
  set k [expr {min($lanes - 1, int((($gap_x0 + $gap_x1) / 2.0 - $core_x0) / $lane_length))}]
  lappend gaps_of_lane($k) $gap
}
for {set k 0} {$k < $lanes} {incr k} {
  if {[llength $gaps_of_lane($k)] == 0} {
    error "floorplan: lane $k has no gap in the north strip"
  }
  puts [format "lane %d: %d gap(s) from %.1f um" $k [llength $gaps_of_lane($k)] [lindex $gaps_of_lane($k) 0 0]]
}

# Place lane pins over their gaps
# A lane with two gaps takes valid, ready and the low data half in the western one and the high half
# in the eastern one.
for {set k 0} {$k < $lanes} {incr k} {
  set gaps $gaps_of_lane($k)
  set share [expr {64 / [llength $gaps]}]
  for {set part 0} {$part < [llength $gaps]} {incr part} {
    set ports {}
    set first [expr {64 * $k + $part * $share}]
    set last [expr {$part == [llength $gaps] - 1 ? 64 * $k + 63 : $first + $share - 1}]
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend ports "lane_data\[$bit\]"
    }
    if {$part == 0} {
      set ports [concat "lane_valid\[$k\]" $ports "lane_ready\[$k\]"]
    }
    lassign [lindex $gaps $part] gap_x0 gap_x1
    place_pin_row $ports Metal4 north [expr {$gap_x0 + 2 * $halo}] [expr {$gap_x1 - 2 * $halo}]
  }
}

# Place the south centre pins
set ahb_ports [lsearch -all -inline -not -exact [ports_matching ahb_*] ahb_hresetn]
set south_ports [concat [ports_matching scan_in*] hclk ahb_hresetn $ahb_ports \
  [ports_matching res_*] [ports_matching scan_out*]]
place_pin_row $south_ports Metal4 south [expr {$centre_start + 2 * $halo}] [expr {$centre_end - 2 * $halo}]

# Place clock, reset and test pins at the west end
set west_ports {test_mode rst_n clk_fast scan_en}
set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
place_pin_row $west_ports Metal3 west [expr {$band_middle - 20.0}] [expr {$band_middle + 20.0}]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}
report_step_time floorplan $start

# Swap in scan flops ahead of the grid
source $flow_dir/scan_swap.tcl

# Build the power grid
source $flow_dir/pdn.tcl

# Size a guide strip for a group at 60% density
proc strip_depth {insts length} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [[$inst getMaster] getArea] / 1e6}]
  }
  return [expr {min(150.0, max(20.0, $area / 0.6 / $length))}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Guide bank pipelines along their SRAM's pin edge
# Banks 0 to 3 serve the row banks and 4 to 7 the column banks.
set bank_srams [concat $rowbanks $colbanks]
set north_depth 0.0
set south_depth 0.0
for {set bank 0} {$bank < [llength $bank_srams]} {incr bank} {
  set prefix "g_bank\[$bank\].u_bank."
  set members [cells_under $prefix]
  set sram [lindex $bank_srams $bank]
  lassign [box_of $sram] x0 y0 x1 y1
  set depth [strip_depth $members [expr {$x1 - $x0}]]
  if {[$sram getOrient] eq "R0"} {
    add_guide bank$bank [list [list $x0 [expr {$y0 - $halo - $depth}] $x1 [expr {$y0 - $halo}]]] [list $prefix]
    set north_depth [expr {max($north_depth, $depth)}]
  } else {
    add_guide bank$bank [list [list $x0 [expr {$y1 + $halo}] $x1 [expr {$y1 + $halo + $depth}]]] [list $prefix]
    set south_depth [expr {max($south_depth, $depth)}]
  }
}

# Guide clock and reset generation to the west end
set west_width 60.0
add_guide west [list [list $core_x0 [expr {$band_middle - 60.0}] [expr {$core_x0 + $west_width}] [expr {$band_middle + 60.0}]]] \
  {u_clkgen. u_rstgen.}

# Guide each lane to its share of the length and its gaps
set lane_y0 [expr {$band_y0 + $south_depth}]
set lane_y1 [expr {$band_y1 - $north_depth}]
for {set k 0} {$k < $lanes} {incr k} {
  set x0 [expr {max($core_x0 + $west_width, $core_x0 + $k * $lane_length)}]
  set x1 [expr {$core_x0 + ($k + 1) * $lane_length}]
  set boxes [list [list $x0 $lane_y0 $x1 $lane_y1]]
  foreach gap $gaps_of_lane($k) {
    lassign $gap gap_x0 gap_x1
    lappend boxes [list [expr {$gap_x0 + $halo}] $lane_y1 [expr {$gap_x1 - $halo}] $core_y1]
  }
  add_guide lane$k $boxes [list "g_lane\[$k\].u_lane."]
}

# Guide the spill collector under the spill buffer
lassign [box_of [lindex $spill 0]] x0 y0 x1 y1
add_guide spill [list [list $x0 $band_y1 $x1 [expr {$y0 - $halo}]]] {u_spill.}

# Guide the classifier and list builder over the list banks
set list_boxes {}
foreach sram $listbanks {
  lassign [box_of $sram] x0 y0 x1 y1
  lappend list_boxes [list $x0 [expr {$y1 + $halo}] $x1 $band_y0]
}
add_guide list $list_boxes {u_classify. u_list.}

# Guide the AHB slave and result stage into the south centre gap
add_guide south_centre [list [list [expr {$centre_start + $halo}] $core_y0 [expr {$centre_end - $halo}] $band_y0]] \
  {u_ahb. u_result.}

write_guides $build/2_floorplan_guides.tcl
report_design_area
save_stage 2_floorplan
save_picture 2_floorplan
report_step_time "floorplan stage" $start
