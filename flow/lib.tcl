# Flow procedures

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Instance name as written in the RTL hierarchy
# The netlist reader escapes brackets inside hierarchical names, so they are unescaped here.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Standard cells under one hierarchical prefix
proc cells_under {prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length $length $prefix [plain_name $inst]] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Spread ports evenly over one stretch of a die edge
proc place_pin_row {ports layer edge from to} {
  set count [llength $ports]
  if {$count == 0} {
    error "place_pin_row: no ports for the $edge edge"
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west  { set location [list [microns [$die xMin]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Placement guides
# The placer keeps every cell of a region inside it and every other cell out, which makes any
# region a fence. Guides are therefore kept as boxes and member prefixes beside the database,
# and placement starts each member inside its boxes and lets it move from there.
set guides {}

proc add_guide {name boxes prefixes} {
  set count 0
  foreach prefix $prefixes {
    incr count [llength [cells_under $prefix]]
  }
  if {$count == 0} {
    puts "guide $name: no cells under $prefixes, none made"
    return
  }
  lappend ::guides [list $name $boxes $prefixes]
  puts "guide $name: $count cells in [llength $boxes] boxes"
}

proc write_guides {file_name} {
  set file [open $file_name w]
  puts $file "# Placement guides, written by the flow's floorplan stage"
  puts $file [list set guides $::guides]
  close $file
}

proc guide_members {guide} {
  set members {}
  foreach prefix [lindex $guide 2] {
    set members [concat $members [cells_under $prefix]]
  }
  return $members
}

proc inside_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Move guide members that lie outside their boxes to the nearest point inside
proc pull_into_guides {} {
  foreach guide $::guides {
    lassign $guide name boxes
    set moved 0
    set members [guide_members $guide]
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x [microns $x]
      set y [microns $y]
      if {[inside_boxes $x $y $boxes]} {
        continue
      }
      set best ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set near_x [expr {min(max($x, $x0), $x1 - 20.0)}]
        set near_y [expr {min(max($y, $y0), $y1 - 4.0)}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $near_x $near_y]
        }
      }
      $inst setLocation [dbu [lindex $best 1]] [dbu [lindex $best 2]]
      incr moved
    }
    puts "guide $name: $moved of [llength $members] cells moved into the guide"
  }
}

# Share of each guide's members inside it, and the cell density in its boxes
proc report_guides {} {
  set block [ord::get_db_block]
  foreach guide $::guides {
    lassign $guide name boxes
    set members [guide_members $guide]
    set inside 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr inside [inside_boxes [microns $x] [microns $y] $boxes]
    }
    set box_area 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {[inside_boxes [microns $x] [microns $y] $boxes]} {
        set cell_area [expr {$cell_area + [[$inst getMaster] getArea] / 1e6}]
      }
    }
    puts [format "guide %s: %d of %d members inside, density %.1f%% of %.0f um2" $name $inside \
      [llength $members] [expr {100.0 * $cell_area / $box_area}] $box_area]
  }
}

# Stage database and DEF
# Only an ECO round that repairs on another cell revision may write on it.
proc save_stage {name {any_revision 0}} {
  if {!$any_revision && $::cell_revision ne $::liberty_signoff_revision} {
    error "save_stage: $name would be written on cell revision $::cell_revision, not sign-off's"
  }
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "saved $::build/$name.odb and $name.def"
}

# Elapsed time of a step
proc report_step_time {label start} {
  puts [format "time %s: %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Global route capacity per layer
# Metal2 carries most pin access, so it keeps the largest reserve.
proc set_route_capacity {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# Worst setup slack per clock
proc report_clock_slack {label} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "slack %s %s: no paths" $label $name]
      continue
    }
    # Path slack comes back in seconds
    puts [format "slack %s %s: %.3f ns" $label $name [expr {[[lindex $ends 0] slack] * 1e9}]]
  }
}

# Worst hold slack at each corner
proc report_hold_slack {label} {
  foreach corner $::corners {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]
    if {[llength $ends] == 0} {
      error "hold $label $corner: no paths"
    }
    set path [lindex $ends 0]
    puts [format "hold %s %s: %.3f ns at %s" $label $corner [expr {[$path slack] * 1e9}] \
      [get_full_name [$path endpoint]]]
  }
}

# Count signal nets with two or more pins and no wire
proc report_unrouted {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  puts "unrouted nets: [llength $unrouted]"
  foreach name [lrange $unrouted 0 9] {
    puts "  unrouted $name"
  }
}

# Merge a stage's DEF with the cell and SRAM GDS in KLayout
# The technology file is made for each run, because its LEF paths count from the DEF's folder.
# The SRAM LEFs also name bit-cell placeholders that their GDS does not hold, so those stay empty.
proc merge_gds {name} {
  set sram_gds {}
  set sram_lefs {}
  foreach master $::sram_masters {
    lappend sram_gds $::kit/sg13g2_sram/gds/$master.gds
    lappend sram_lefs $::kit/sg13g2_sram/lef/$master.lef
  }
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::platform/sg13g2.lyt --output $::build/klayout.lyt \
    --lef-files $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef {*}$sram_lefs \
    --reference-dir $::build --map-files $::platform/sg13g2.map
  exec env GDS_ALLOW_EMPTY=RM_IHPSG13_.P_BITKIT_16x2_.* klayout -zz -rd design_name=$::design \
    -rd in_def=$::build/$name.def -rd in_files=[join [concat $::platform/gds/sg13g2_stdcell.gds $sram_gds] " "] \
    -rd seal_file= -rd out_file=$::build/$name.gds -rd tech_file=$::build/klayout.lyt \
    -rd layer_map=$::platform/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py \
    >& $::build/reports/${name}_gds_merge.log
  puts "gds: $::build/$name.gds"
}

# Capacitance scale of each corner
# Sign-off extracts IHP's nominal rules and scales every capacitance by 1.12 at the slow corner (max RC) and
# by 0.88 at the fast one (min RC), the spread of the kit's other rule sets. The flow's estimates and
# extractions use the same scales, so that its repairs aim at the figures that sign-off reads.
set rc_scale {slow 1.12 fast 0.88}

# Resistance of each cut layer, in ohms, as the technology LEF states it
# The platform's wire settings give the vias a tenth of that, and sign-off takes the LEF's figure.
proc lef_cut_resistance {} {
  set file [open $::platform/lef/sg13g2_tech.lef]
  set lines [split [read $file] "\n"]
  close $file
  set found [dict create]
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp "^END $layer\\s*\$" $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  if {[dict size $found] == 0} {
    error "lef_cut_resistance: no cut layer resistance in the technology LEF"
  }
  return $found
}

# Set each corner's wire RC for estimates
# The platform's layer and wire figures are taken as nominal and scaled like sign-off's extraction, and
# the vias get the LEF's resistance, in kilohms as the session counts.
proc set_corner_rc {} {
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set cuts [lef_cut_resistance]
  set count 0
  foreach corner $::corners {
    set scale [dict get $::rc_scale $corner]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
        set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr count
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind r c]} {
        set_wire_rc $kind -corner $corner -resistance $r -capacitance [expr {$c * $scale}]
        incr count
      } elseif {[regexp {^set_layer_rc -via (\S+) -resistance} $line -> via]} {
        set_layer_rc -via $via -corner $corner -resistance [expr {[dict get $cuts $via] / 1000.0}]
        incr count
      } elseif {[regexp {^set_} $line]} {
        error "set_corner_rc: cannot read '$line'"
      }
    }
  }
  puts "wire RC: $count settings for [join $::corners { and }], capacitance scaled by corner"
}

# Extract a routed layout as sign-off does, and read each corner's scaled parasitics
# The layout's DEF is extracted in OpenROAD, as sign-off does it, because the router's own extraction
# read setup 35 ps worse than sign-off's on the same layout. Every corner's file is written, whichever
# corners are loaded, so that the next ECO round starts from them.
proc extract_corners {name def} {
  set step [clock milliseconds]
  set nominal $::build/$name.spef
  if {[catch {exec env DEF=$def SPEF=$nominal openroad -no_init -exit [file join $::flow_dir extract.tcl] \
      >& $::build/reports/${name}_extract.log} message]} {
    error "extraction of $name failed: $message"
  }
  set file [open $nominal]
  set text [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
    error "extract_corners: $name.spef has no routed net or no '*C_UNIT 1 PF' line to scale"
  }
  dict for {corner scale} $::rc_scale {
    set file [open $::build/${name}_$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
  }
  read_corners $name
  report_step_time "extraction of $name" $step
}

# Read each loaded corner's scaled parasitics
proc read_corners {name} {
  foreach corner $::corners {
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}

# Time a routed layout on extracted wires at the loaded corners
proc time_extracted {name label {def ""}} {
  if {$def eq ""} {
    set def $::build/$name.def
  }
  extract_corners $name $def
  report_clock_slack $label
  report_hold_slack $label
  report_tns
}

# Picture of a stage's DEF, drawn by OpenROAD
proc save_picture {name} {
  set script [file join $::root scripts layout_picture.tcl]
  if {[catch {exec env QT_QPA_PLATFORM=offscreen DEF=$::build/$name.def PNG=$::build/$name.png \
      openroad -gui -no_init -no_splash -exit $script >& $::build/reports/${name}_picture.log} message]} {
    error "picture of $name failed: $message"
  }
  puts "picture: $::build/$name.png"
}
