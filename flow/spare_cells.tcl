# Spare cells

set spare_start [clock milliseconds]
set block [ord::get_db_block]

# Set the reach of an ECO wire
# Each guide box is cut into tiles of at most reach x reach microns with a group at each centre, so no
# point of a unit's region is farther than one reach from a group along the wires.
set spare_reach 150.0

# List the cells of a group and their inputs
# The flop is the block's own scan flop, so that a register added by an ECO can join a chain by metal alone.
set spare_kinds {
  nand2 sg13g2_nand2_2 {A B}
  nor2 sg13g2_nor2_2 {A B}
  and2 sg13g2_and2_1 {A B}
  inv sg13g2_inv_2 {A}
  buf sg13g2_buf_2 {A}
  mux2 sg13g2_mux2_1 {A0 A1 S}
  flop sg13g2_sdfrbp_1 {D SCD SCE CLK RESET_B}
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8

# Build one group along the row nearest to a point
# Every input is tied low, with at most 8 pins on a tie cell, the kit's fanout limit, so that no repair
# step buffers a tie net. The flop's clock and reset are tied low too. It then holds 0 and is no clock
# sink, so the tree builder never reaches it and the timer checks no clock pin or reset arc on it.
# Outputs stay open.
proc add_spare_group {name x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [dbu 3.78]
  set row_y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  set cells {}
  set ties 0
  set tie_net ""
  set loads $::tie_fanout
  foreach {kind master_name pins} $::spare_kinds {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    foreach pin $pins {
      if {$loads == $::tie_fanout} {
        set tie [odb::dbInst_create $block $::tie_master ${name}_tie$ties]
        set tie_net [odb::dbNet_create $block ${name}_low$ties]
        [$tie findITerm L_LO] connect $tie_net
        lappend cells $tie
        incr ties
        set loads 0
      }
      [$inst findITerm $pin] connect $tie_net
      incr loads
    }
    lappend cells $inst
  }

  # Line the group up along the row, centred on the point
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set cell_x [expr {$x - $width / 2}]
  foreach inst $cells {
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
  }
  return $cells
}

# Put a group at the centre of every tile of every guide box
set spare_groups [dict create]
set spare_region_cells [dict create]
set spare_cells {}
foreach guide $guides {
  lassign $guide region boxes
  set number 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $spare_reach)))}]
    set rows [expr {max(1, int(ceil(($y1 - $y0) / $spare_reach)))}]
    set tile_width [expr {($x1 - $x0) / $columns}]
    set tile_height [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $tile_width}]
        set y [expr {$y0 + ($row + 0.5) * $tile_height}]
        set cells [add_spare_group spare_${region}_$number [dbu $x] [dbu $y]]
        set spare_cells [concat $spare_cells $cells]
        dict incr spare_groups $region
        dict incr spare_region_cells $region [llength $cells]
        incr number
      }
    }
  }
}

# Connect the new cells to the supplies
global_connect

# Hold every spare against repair, sizing and buffer removal
# The flops are held too. A held flop on a clock net stops the tree builder when it reconnects the sinks,
# but these hang on tie nets only. They come after the scan stitch and stay out of the chains, because
# a spare flop has no function until an ECO uses it.
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# Report the spares by cell and by region
set by_master [dict create]
foreach inst $spare_cells {
  dict incr by_master [[$inst getMaster] getName]
}
set line {}
dict for {master count} $by_master {
  lappend line "$count $master"
}
puts "spare cells by cell: [join $line {, }]"
set line {}
dict for {region count} $spare_groups {
  lappend line "$region $count ([dict get $spare_region_cells $region] cells)"
}
puts "spare groups by region: [join $line {, }]"
report_step_time "spare cells" $spare_start

# Count the spares apart from the design's own cells
proc report_spare_totals {label} {
  set design_cells 0
  set design_area 0.0
  set spare_cells 0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getArea] / 1e6}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $area}]
    } else {
      incr design_cells
      set design_area [expr {$design_area + $area}]
    }
  }
  puts [format "cells %s: design %d cells %.0f um2, spare %d cells %.0f um2" $label \
    $design_cells $design_area $spare_cells $spare_area]
}
