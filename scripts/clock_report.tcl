# Clock insertion and skew report

set root [file dirname [file dirname [file normalize [info script]]]]
set layout $::env(LAYOUT)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/func.sdc"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "auto"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Limits and design targets, in ns
set synchronous_clocks {clk_fast clk_bank clk_list}
set insertion_limit 3.0
set insertion_target 2.6
set skew_limit 0.6
set skew_target 0.3
set ratio_limit 0.6
set ratio_target 0.25
set ratio_kinds {
  {clk_fast clk_bank} {clk_bank clk_fast}
  {clk_bank clk_list} {clk_list clk_bank}
  {clk_fast clk_list} {clk_list clk_fast}
}

set failures 0

# Read the keys of the pending list, where a known miss stands with its figure
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root/signoff/pending"}]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {![string match "#*" $line] && [regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

# Judge a figure against its limit, under a key such as clock_insertion_clk_fast_slow
proc report_figure {name value limit target} {
  set key clock_[string map {" " _ ( "" ) ""} $name]
  set verdict [expr {$value <= $limit ? "pass" : ([lsearch -exact $::pending $key] >= 0 ? "pending" : "MISS")}]
  if {$verdict eq "MISS"} {
    incr ::failures
  }
  puts [format "%-34s %7.3f ns   limit %.2f   target %.2f   %s" $name $value $limit $target $verdict]
}

proc fail {message} {
  puts "clock report: $message"
  puts "FAIL"
  exit 2
}

# Read one corner
# Several corners in one session mix the latencies of generated clocks, so each session loads one.
source $root/flow/libraries.tcl
if {![dict exists $liberty_corners $corner]} {
  fail "unknown corner '$corner'"
}
puts "clock report: $corner corner, $layout"
foreach file [liberty_files $corner] {
  read_liberty $file
}

# Read the layout
if {![file exists $layout]} {
  fail "no layout at $layout"
}
switch [file extension $layout] {
  .odb {
    read_db $layout
  }
  .def {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_def $layout
  }
  default {
    fail "a layout must be a .odb or a .def"
  }
}

# Read the constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Extract the routed layout, or estimate from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$parasitics eq "auto"} {
  set parasitics [expr {$routed ? "extract" : "placement"}]
}
switch $parasitics {
  extract {
    if {!$routed} {
      fail "extraction asked for, but the clock nets have no wires"
    }
    # Extract the layout's DEF as sign-off does, and scale the capacitance to the corner
    # Extraction alone leaves the timer on its estimates, so the parasitics go through a SPEF file.
    source $root/flow/lib.tcl
    set spef [file rootname $layout].clock_report_$corner.spef
    if {[catch {exec env DEF=[file rootname $layout].def SPEF=$spef openroad -no_init -exit $root/flow/extract.tcl \
        >& [file rootname $layout].clock_report_${corner}_extract.log} message]} {
      fail "extraction failed: $message"
    }
    set file [open $spef]
    set text [read $file]
    close $file
    if {[string first "*C_UNIT 1 PF" $text] < 0} {
      fail "$spef has no '*C_UNIT 1 PF' line to scale"
    }
    set file [open $spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $rc_scale $corner] PF"] $text]
    close $file
    read_spef $spef
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    fail "unknown parasitics '$parasitics'"
  }
}
puts "clock report: parasitics by $parasitics"

# Report the extracted wire of every clock trunk net
# R is the sum of the net's extracted resistors, cuts included, and C its total capacitance at the corner.
# Lengths are centre lines of the routed segments, without the router's patches. The wire delay runs from
# the driver pin to the latest load pin, late rising edges.
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc trunk_wire_delay {net} {
  set driver [pin_arrival [$net getFirstOutput]]
  set latest $driver
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  return [expr {$latest - $driver}]
}

proc trunk_wire_figures {wire} {
  set lengths [dict create]
  set vias 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
      continue
    }
    if {[$shapes isPatch]} {
      continue
    }
    set dx [expr {[$shape xMax] - [$shape xMin]}]
    set dy [expr {[$shape yMax] - [$shape yMin]}]
    dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
  }
  return [list $lengths $vias]
}

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_(fast|bank|list)_trunk_} [$net getName]]} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  puts "clock trunk wires: no clock trunk net in the layout"
  incr failures
} elseif {$parasitics ne "extract"} {
  puts "clock trunk wires: no extracted wires with parasitics by $parasitics"
  incr failures
} else {
  set map_start [string first "*NAME_MAP" $text]
  set map_end [string first "*D_NET" $text]
  set spef_names [dict create]
  foreach {line index name} [regexp -all -line -inline {^\*(\d+) (clk_(?:fast|bank|list)_trunk_\S+)$} \
      [string range $text $map_start $map_end]] {
    dict set spef_names $name $index
  }
  set scale [dict get $rc_scale $corner]
  puts "clock trunk wires ($corner): R sums the extracted resistors, cuts included"
  puts [format "%-34s %-5s %9s %9s %9s %5s %9s %8s %8s" net kind "length um" "Metal5 um" "other um" vias "R ohm" "C pF" \
    "wire ns"]
  set totals [dict create]
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk_nets] {
    set name [$net getName]
    regexp {^(clk_(?:fast|bank|list))_trunk_} $name -> clock
    set kind [expr {[regexp {_tap[0-7]_net$} $name] ? "tap" : "stage"}]
    if {[$net getWire] eq "NULL" || ![dict exists $spef_names $name]} {
      puts "clock trunk wires: $name has no extracted wire"
      incr failures
      continue
    }
    set start [string first "*D_NET *[dict get $spef_names $name] " $text]
    set end [string first "*END" $text $start]
    set section [string range $text $start $end]
    if {$start < 0 || $end < 0 || ![regexp {^\*D_NET \S+ (\S+)} $section -> capacitance] ||
        [set res_start [string first "*RES" $section]] < 0} {
      puts "clock trunk wires: cannot read the extracted wire of $name"
      incr failures
      continue
    }
    set resistance 0.0
    set resistors 0
    foreach line [split [string range $section [expr {$res_start + 4}] end] "\n"] {
      if {[regexp {^\d+ \S+ \S+ (\S+)} $line -> ohms]} {
        set resistance [expr {$resistance + $ohms}]
        incr resistors
      }
    }
    if {$resistors == 0} {
      puts "clock trunk wires: $name has no resistor in its extracted wire"
      incr failures
      continue
    }
    lassign [trunk_wire_figures [$net getWire]] lengths vias
    set length 0
    dict for {layer value} $lengths {
      incr length $value
    }
    set metal5 [expr {[dict exists $lengths Metal5] ? [dict get $lengths Metal5] : 0}]
    set capacitance [expr {$capacitance * $scale}]
    puts [format "%-34s %-5s %9.1f %9.1f %9.1f %5d %9.1f %8.4f %8.3f" $name $kind [microns $length] [microns $metal5] \
      [microns [expr {$length - $metal5}]] $vias $resistance $capacitance [trunk_wire_delay $net]]
    foreach key [list "$clock $kind" "$clock all"] {
      dict incr totals "$key nets"
      foreach {field value} [list length [microns $length] resistance $resistance capacitance $capacitance] {
        dict set totals "$key $field" [expr {([dict exists $totals "$key $field"] ? [dict get $totals "$key $field"] : 0) + $value}]
      }
    }
  }
  foreach clock $synchronous_clocks {
    set tap_arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp "^${clock}_trunk_tap\[0-7\]\$" [$inst getName]]} {
        lappend tap_arrivals [pin_arrival [$inst findITerm Y]]
      }
    }
    if {[llength $tap_arrivals] == 0} {
      puts "clock trunk wires: $clock has no tap inverter"
      incr failures
    } else {
      puts [format "%s trunk, tap inverter outputs: %d, arrival %.3f to %.3f ns" $clock [llength $tap_arrivals] \
        [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals]]
    }
    foreach kind {stage tap all} {
      if {![dict exists $totals "$clock $kind nets"]} {
        continue
      }
      puts [format "%s trunk, %-5s %2d nets: length %7.1f um, R %7.1f ohm, C %.4f pF" $clock $kind \
        [dict get $totals "$clock $kind nets"] [dict get $totals "$clock $kind length"] \
        [dict get $totals "$clock $kind resistance"] [dict get $totals "$clock $kind capacitance"]]
    }
  }
}

# List the input pins on a cell's output nets
proc fanout_pins {name} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
  }
  return $pins
}

# Tell a spare flop, named as the flow names spares, whose clock pin hangs on a tie cell
proc is_spare_flop {pin} {
  set name [get_full_name [get_property $pin instance]]
  if {![string match spare_*_flop $name]} {
    return 0
  }
  set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Sort the register clock pins by clock
# Clock gates are part of the tree, not its sinks. Arrivals are the timer's late ones, rising edge,
# with the derates of the constraints. Skew compares late with late, so it holds no OCV term.
# Spare flops have their clock tied off until an ECO uses them, so they are no sinks either.
set sinks [dict create]
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match *lgcp* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [is_spare_flop $pin]} {
    incr spare_flops
    continue
  }
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $pin] has [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no arrival at [get_full_name $pin]"
  }
  dict lappend sinks [get_name $clocks] [list $arrival [get_full_name $pin]]
}
puts "clock report: $spare_flops spare flops with tied clock pins set aside"
if {[llength $unclocked] > 0} {
  puts "clock report: [llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
  incr failures
}

# Report the spare flops that an ECO clocks: arrival, offset from the other sinks of their leaf net, and hold
# The hold figure is the worst of the flop's own data pins and of the pins that its output reaches first,
# which covers the paths into it and out of it.
set spare_sinks 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_property $pin instance]]
  if {![string match spare_*_flop $name] || [llength [get_property $pin clocks]] == 0} {
    continue
  }
  incr spare_sinks
  set arrival [get_property $pin arrival_max_rise]
  set leaf [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
  set others {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $name} {
      lappend others [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  if {[llength $others] == 0} {
    fail "$name shares its clock net [$leaf getName] with no other sink"
  }
  set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
  set hold ""
  foreach end [concat [list $name/D $name/SCD] [fanout_pins $name]] {
    set paths [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1]
    foreach path $paths {
      set slack [expr {[$path slack] * 1e9}]
      if {$hold eq "" || $slack < [lindex $hold 0]} {
        set hold [list $slack $end]
      }
    }
  }
  if {$hold eq ""} {
    fail "no hold path at $name or at the pins that it reaches"
  }
  puts [format "spare flop %s on %s: arrival %.3f ns, %+.3f ns from the leaf's other %d sinks, hold %+.3f ns at %s (%s)" \
    $name [$leaf getName] $arrival [expr {$arrival - $mean}] [llength $others] {*}$hold $corner]
  if {[lindex $hold 0] < 0} {
    incr failures
  }
}
puts "clock report: $spare_sinks spare flops clocked by an ECO"

# Report insertion and skew within each clock, SRAM clock pins included
foreach clock [concat $synchronous_clocks hclk] {
  if {![dict exists $sinks $clock]} {
    fail "clock $clock reaches no register"
  }
  set ordered [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $ordered 0] earliest first_pin
  lassign [lindex $ordered end] latest last_pin
  set srams [llength [lsearch -all [dict get $sinks $clock] {* u_*bank*.u_mem/*}]]
  incr srams [llength [lsearch -all [dict get $sinks $clock] {* u_spillbuf.u_mem/*}]]
  puts [format "%s: %d sinks (%d SRAM clock pins), arrival %.3f to %.3f ns" $clock [llength $ordered] \
    $srams $earliest $latest]
  puts "  earliest $first_pin"
  puts "  latest   $last_pin"
  if {$clock eq "hclk"} {
    puts [format "%-34s %7.3f ns   no limit, asynchronous" "hclk skew" [expr {$latest - $earliest}]]
    continue
  }
  report_figure "$clock insertion ($corner)" $latest $insertion_limit $insertion_target
  report_figure "$clock skew ($corner)" [expr {$latest - $earliest}] $skew_limit $skew_target
}

# Report the leaf skew inside each lane
set lanes [dict create]
foreach sink [dict get $sinks clk_fast] {
  if {[regexp {^g_lane\[(\d+)\]\.} [string map {\\ {}} [lindex $sink 1]] -> lane]} {
    dict lappend lanes $lane [lindex $sink 0]
  }
}
if {[dict size $lanes] == 0} {
  fail "no clk_fast sink lies in a lane"
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set ordered [lsort -real [dict get $lanes $lane]]
  puts [format "clk_fast in lane %d: %d sinks, arrival %.3f to %.3f ns, skew %.3f ns" $lane [llength $ordered] \
    [lindex $ordered 0] [lindex $ordered end] [expr {[lindex $ordered end] - [lindex $ordered 0]}]]
}

# Find the capture clock pin of a path's endpoint
proc clock_pin_of {pin} {
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  if {[dict exists $::clock_pins $name]} {
    return [dict get $::clock_pins $name]
  }
  set found ""
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      set found $candidate
      break
    }
  }
  dict set ::clock_pins $name $found
  return $found
}
set clock_pins [dict create]

# Report launch-to-capture skew on every ratio path
# Each endpoint that a clock reaches from another is paired with every register of the launching
# clock in its fan-in. Skew is capture arrival minus launch arrival, and its largest size binds.
foreach kind $ratio_kinds {
  lassign $kind launch capture
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set pairs 0
  set worst ""
  foreach end $ends {
    set end_pin [get_property $end endpoint]
    set capture_pin [clock_pin_of $end_pin]
    if {$capture_pin eq ""} {
      continue
    }
    set capture_arrival [get_property $capture_pin arrival_max_rise]
    foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
      if {![get_property $start is_register_clock]} {
        continue
      }
      set clocks [get_property $start clocks]
      if {[lsearch -exact [get_name $clocks] $launch] < 0} {
        continue
      }
      set skew [expr {$capture_arrival - [get_property $start arrival_max_rise]}]
      incr pairs
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew [get_full_name $start] [get_full_name $capture_pin]]
      }
    }
  }
  if {$pairs == 0} {
    puts "$launch to $capture: no register pairs found"
    incr failures
    continue
  }
  lassign $worst skew from to
  puts [format "%s to %s: %d pairs on %d endpoints, worst %+.3f ns" $launch $capture $pairs [llength $ends] $skew]
  puts "  from $from"
  puts "  to   $to"
  report_figure "$launch to $capture skew ($corner)" [expr {abs($skew)}] $ratio_limit $ratio_target
}

# Report the enable slack of the clock gates, setup and hold
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] == 0} {
  fail "no clock gate in the layout"
}
set enable_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
foreach {delay check} {max setup min hold} {
  set ends [find_timing_paths -to $enable_pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts "clock gate enables: no timed $check check on [llength $enable_pins] enables"
    incr failures
    continue
  }
  lassign $worst slack pin
  set verdict [expr {$slack >= 0 ? "pass" : "MISS"}]
  if {$verdict eq "MISS"} {
    incr failures
  }
  puts [format "%-34s %+7.3f ns   %d gates, %d timed, at %s   %s" "clock gate enable $check ($corner)" $slack \
    [llength $gates] [llength $ends] $pin $verdict]
}

# Give the verdict
if {$failures > 0} {
  puts "clock report: $failures misses"
  puts "FAIL"
  exit 1
}
puts "PASS"
exit 0
