# Metal-only ECO of release 2.1

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_trunks.tcl
set start [clock milliseconds]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "metal eco: $input to $output"

# Nets of the base that the change reads, each found from the pin that drives it
# The base is release 2.0's routed layout, which make rebuilds exactly, so its cell names are fixed. Each
# net's function was found on that netlist and is proved with the whole change by the equivalence check.
set base_drivers {
  core_in_reset_seen    {u_ahb.u_sync_core_in_reset.stage2$_DFF_PN0_ Q}
  write_irq_status      {u_ahb._1058_ Y}
  write_irq_enable      {u_ahb._1067_ Y}
  write_data_2          {rebuffer4790 X}
  irq_next_base_n       {u_ahb._1475_ Y}
  haddr_2               {input7 X}
  haddr_3               {input8 X}
  haddr_4_n             {u_ahb._1222_ Y}
  haddr_5               {rebuffer83467 Y}
  haddr_3_2_low         {u_ahb._0778_ Y}
  haddr_5_4_low         {u_ahb._1171_ Y}
  local_read            {u_ahb._1248_ Y}
  id_read_n             {u_ahb._1370_ Y}
  read_data_next_0_base {u_ahb._1255_ Y}
  read_data_next_1_base_n {u_ahb._1279_ Y}
  read_data_next_2_base {u_ahb._1300_ Y}
}

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name in the base"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $inst_name has no pin $pin"
  }
  return $iterm
}

set nets [dict create]
dict for {name driver} $base_drivers {
  set net [[iterm_of {*}$driver] getNet]
  if {$net eq "NULL"} {
    error "metal eco: [join $driver /] drives no net"
  }
  dict set nets $name $net
}

# Record the base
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
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
set wires_before [dict create]
proc wire_record {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Give a via shape's via, a technology via or one of the block's own
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Record a held trunk stage by its shapes, since the trunk procs draw its wire anew
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set layer [[shape_via $shape] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}
set trunk_records [dict create]
foreach record [trunk_layout] {
  dict set trunk_records [[lindex $record 0] getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  dict set pins_before $name [net_pins $net]
  if {[dict exists $trunk_records $name]} {
    dict set wires_before $name [wire_shapes $net]
  } else {
    dict set wires_before $name [wire_record $net]
  }
}

# List the spare groups and their cells
set spare_kinds {nand2 nor2 and2 inv buf mux2 flop}
set spare_outputs {Y X Q Q_N}
proc group_cell {group kind} {
  return [[ord::get_db_block] findInst ${group}_$kind]
}

# Tell whether a group is untouched: inputs on its own tie nets, outputs open
proc group_is_free {group} {
  foreach kind $::spare_kinds {
    set inst [group_cell $group $kind]
    if {$inst eq "NULL"} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$pin in $::spare_outputs} {
        if {$net ne "NULL"} {
          return 0
        }
      } elseif {$net eq "NULL" || ![string match ${group}_low* [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the free groups nearest to the logic that the change connects to
# The centre is taken over the drivers of the base nets and the cells whose input moves to a new net.
set moved_loads {
  {u_ahb.ahb_hrdata[0]$_DFFE_PN0P_ D} read_data_next_0
  {u_ahb.ahb_hrdata[1]$_DFFE_PN0P_ D} read_data_next_1
  {u_ahb.ahb_hrdata[2]$_DFFE_PN0P_ D} read_data_next_2
  {u_ahb._1476_ A} irq_next_n
}
set centre_cells {}
dict for {name driver} $base_drivers {
  lappend centre_cells [lindex $driver 0]
}
foreach {load net_name} $moved_loads {
  lappend centre_cells [lindex $load 0]
}
set sum_x 0
set sum_y 0
foreach name $centre_cells {
  lassign [inst_centre [$block findInst $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $centre_cells]}]
set centre_y [expr {$sum_y / [llength $centre_cells]}]
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.+)_flop$} [$inst getName] -> group] && [group_is_free $group]} {
    lassign [inst_centre $inst] x y
    lappend candidates [list $group [expr {hypot($x - $centre_x, $y - $centre_y) / 1000.0}]]
  }
}
set groups {}
foreach candidate [lsort -real -index 1 $candidates] {
  lappend groups [lindex $candidate 0]
  if {[llength $groups] <= 5} {
    puts [format "metal eco: spare group %d %s, %.1f um from the centre (%.1f %.1f)" [llength $groups] \
      [lindex $candidate 0] [lindex $candidate 1] [microns $centre_x] [microns $centre_y]]
  }
}
if {[llength $groups] < 8} {
  error "metal eco: only [llength $groups] free spare groups"
}

# Map the change onto the spare cells
# Each row gives the cell's kind, its group by rank (1 nearest), its output net and its inputs. Inputs that
# a row leaves out stay on the tie cell, so a mux2 with A0 or A1 tied low serves as an AND gate. The groups
# were chosen for the shortest total wire, with each flop in a group beside an hclk leaf net that has a free
# load. Two spare buffers repeat the write decode of IRQ_ENABLE, whose drive-1 driver would otherwise reach
# group 6, and the mux2 there, which reaches groups 2 and 5.
set gates {
  core_reset_last     flop  1 {Q core_reset_last} {D core_in_reset_seen}
  irq_enable_2        flop  2 {Q irq_enable_2} {D irq_enable_next_2_repeated}
  irq_status_2        flop  4 {Q irq_status_2} {D irq_status_next_2}
  core_reset_rise     mux2  4 {X core_reset_rise} {S core_reset_last A0 core_in_reset_seen}
  status_clear_n      nand2 4 {Y status_clear_n} {A write_irq_status B write_data_2}
  status_kept         and2  4 {X status_kept} {A irq_status_2 B status_clear_n}
  irq_status_next_2_n nor2  4 {Y irq_status_next_2_n} {A core_reset_rise B status_kept}
  irq_status_next_2   inv   4 {Y irq_status_next_2} {A irq_status_next_2_n}
  write_irq_enable_repeated buf 1 {X write_irq_enable_repeated} {A write_irq_enable}
  irq_enable_next_2   mux2  2 {X irq_enable_next_2} {S write_irq_enable_repeated A0 irq_enable_2 A1 write_data_2}
  irq_enable_next_2_repeated buf 6 {X irq_enable_next_2_repeated} {A irq_enable_next_2}
  irq_2_n             nand2 5 {Y irq_2_n} {A irq_status_next_2 B irq_enable_next_2_repeated}
  irq_next_n_n        nand2 2 {Y irq_next_n_n} {A irq_next_base_n B irq_2_n}
  irq_next_n          inv   2 {Y irq_next_n} {A irq_next_n_n}
  haddr_4_alone       nor2  2 {Y haddr_4_alone} {A haddr_4_n B haddr_5}
  select_irq_enable   and2  2 {X select_irq_enable} {A haddr_3_2_low B haddr_4_alone}
  haddr_2_alone       and2  3 {X haddr_2_alone} {A haddr_2 B haddr_5_4_low}
  select_irq_status   mux2  3 {X select_irq_status} {S haddr_3 A1 haddr_2_alone}
  enable_read_2       and2  5 {X enable_read_2} {A select_irq_enable B irq_enable_next_2_repeated}
  irq_read_2          mux2  5 {X irq_read_2} {S select_irq_status A0 enable_read_2 A1 irq_status_next_2}
  local_read_2        mux2  1 {X local_read_2} {S local_read A1 irq_read_2}
  read_data_next_2_n  nor2  1 {Y read_data_next_2_n} {A read_data_next_2_base B local_read_2}
  read_data_next_2    inv   1 {Y read_data_next_2} {A read_data_next_2_n}
  read_data_next_0    and2  1 {X read_data_next_0} {A read_data_next_0_base B id_read_n}
  read_data_next_1    nand2 1 {Y read_data_next_1} {A read_data_next_1_base_n B id_read_n}
}

# Name the new nets
# The flops' outputs take the names of the registers that the RTL gives them, and the other nets the
# names of the signals that they carry, in the fabric's scope.
set register_nets {
  core_reset_last u_ahb.core_reset_last
  irq_enable_2    {u_ahb.irq_enable[2]}
  irq_status_2    {u_ahb.irq_status[2]}
}
foreach {name kind rank outputs inputs} $gates {
  foreach {pin net_name} $outputs {
    set full_name u_ahb.$net_name
    if {[dict exists $register_nets $net_name]} {
      set full_name [dict get $register_nets $net_name]
    }
    if {[$block findNet $full_name] ne "NULL"} {
      error "metal eco: net $full_name is in the base already"
    }
    dict set nets $net_name [odb::dbNet_create $block $full_name]
  }
}
foreach {load net_name} $moved_loads {
  if {![dict exists $nets $net_name]} {
    error "metal eco: no gate drives $net_name"
  }
}

# Count a net's loads
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Tell whether a clock net lies behind a clock gate
# The driver chain is followed up through buffers and inverters; a gate's output on the way means that the
# net's registers load only while that gate is enabled, which a spare flop of the change must not.
proc behind_gate {net} {
  while {1} {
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
    if {[string match *lgcp* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Find the nearest net with a free load among those on a pin of the fabric's registers
# Each net is measured from the flop to its nearest pin, and a net within the spare reach of 150 um with
# fewer than 8 loads, the kit's fanout limit, serves. A flop clocked from a leaf net keeps the leaf's
# arrival, so it needs no tree of its own.
set spare_reach 150.0
proc nearest_fabric_net {flop pin} {
  set block [ord::get_db_block]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_ahb.* [$inst getName]] || [[$inst getMaster] findMTerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set seen [$net getName] $net
    }
  }
  lassign [inst_centre $flop] x y
  set best ""
  dict for {name net} $seen {
    if {[net_loads $net] >= 8 || ($pin eq "CLK" && [behind_gate $net])} {
      continue
    }
    set distance ""
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [inst_centre [$iterm getInst]] px py
      set d [expr {hypot($px - $x, $py - $y) / 1000.0}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance ne "" && $distance <= $::spare_reach && ($best eq "" || $distance < [lindex $best 1])} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "metal eco: no $pin net of the fabric with a free load within $::spare_reach um of [$flop getName]"
  }
  return $best
}

# Find the wires of other nets that run over a cell's pins on Metal2
# A wire that crosses a pin from one side to the other leaves no room for a via on it. The nets of the change
# itself and the group's own tie nets are left out, because they are routed again. Every other net near the
# change is held while the router works, so its wire can shut a pin in.
set exempt [dict create]
dict for {name net} $nets {
  dict set exempt [$net getName] 1
}
proc metal2_over_pins {inst pins} {
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set group [regsub {_[a-z0-9]+$} [$inst getName] {}]
  set covering {}
  set cell_box [$inst getBBox]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $::exempt $name]
        || [string match ${group}_low* $name]} {
      continue
    }
    set wire_box [[$net getWire] getBBox]
    if {[$wire_box xMax] < [$cell_box xMin] || [$wire_box xMin] > [$cell_box xMax]
        || [$wire_box yMax] < [$cell_box yMin] || [$wire_box yMin] > [$cell_box yMax]} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $metal2} {
        continue
      }
      set box [$shape getBox]
      foreach pin $pins {
        set pin_box [[$inst findITerm $pin] getBBox]
        set across_x [expr {[$box xMin] <= [$pin_box xMin] && [$box xMax] >= [$pin_box xMax]}]
        set across_y [expr {[$box yMin] <= [$pin_box yMin] && [$box yMax] >= [$pin_box yMax]}]
        if {[$box xMax] > [$pin_box xMin] && [$box xMin] < [$pin_box xMax]
            && [$box yMax] > [$pin_box yMin] && [$box yMin] < [$pin_box yMax] && ($across_x || $across_y)} {
          lappend covering "$pin under $name"
        }
      }
    }
  }
  return $covering
}

# Tell whether a net has wire on Metal4 or above
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [$shape getTechLayer]
    if {[$shape isVia]} {
      set layer [[shape_via $shape] getTopLayer]
    }
    if {[$layer getRoutingLevel] >= 4} {
      return 1
    }
  }
  return 0
}

# Place each gate on its group's cell, or on the same kind in the nearest group beyond the five
# A cell with a pin that another net's Metal2 wire crosses is passed over, and the gate goes to the sixth
# group or beyond.
set cells [dict create]
set used {}
foreach {name kind rank outputs inputs} $gates {
  set pins [dict keys [dict merge $outputs $inputs]]
  if {$kind eq "flop"} {
    lappend pins CLK RESET_B
  }
  set index [expr {$rank - 1}]
  while {1} {
    set inst [group_cell [lindex $groups $index] $kind]
    if {[lsearch -exact $used $inst] < 0} {
      set covering [metal2_over_pins $inst $pins]
      if {$covering eq ""} {
        break
      }
      puts "metal eco: [$inst getName] passed over for $name, [join $covering {, }]"
    }
    set index [expr {max($index + 1, 5)}]
    if {$index >= [llength $groups]} {
      error "metal eco: no free $kind for $name"
    }
  }
  lappend used $inst
  dict set cells $name $inst
}

# Rewire the spare cells
# Global routing is opened first, so that it updates only the routes of the nets that the edits touch.
set step [clock milliseconds]
global_route -start_incremental
foreach {name kind rank outputs inputs} $gates {
  set inst [dict get $cells $name]
  $inst setDoNotTouch 0
  if {$kind eq "flop"} {
    foreach pin {CLK RESET_B} {
      lassign [nearest_fabric_net $inst $pin] net distance
      lappend inputs $pin [$net getName]
      dict set nets [$net getName] $net
      puts [format "metal eco: %s %s on %s (%d loads, %.1f um away)" [$inst getName] $pin [$net getName] \
        [net_loads $net] $distance]
    }
  }
  foreach {pin net_name} [concat $inputs $outputs] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [dict get $nets $net_name]
  }
  $inst setDoNotTouch 1
  puts "metal eco: [$inst getName] serves $name"
}
foreach {load net_name} $moved_loads {
  set iterm [iterm_of {*}$load]
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
}

# Join each used spare flop to the nearest scan chain link of the fabric
# A flop goes between a fabric register of a chain and the flop after it: it takes that register's output
# as its scan input and hands its own output on, and its scan enable comes from the nearest scan_en net
# with a free load. Links whose register output is a net of the change or has wire above Metal3 are passed
# over, so that the nets routed anew stay low, and so are synchronizer stages. The fabric's registers all
# lie on one chain, which grows by one flop for each spare flop in use.
set chain_file [open $build/scan_chains.txt]
set chains [dict create]
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position flop
  dict lappend chains $chain $flop
}
close $chain_file
foreach {name kind rank outputs inputs} $gates {
  if {$kind ne "flop"} {
    continue
  }
  set spare [dict get $cells $name]
  lassign [inst_centre $spare] x y
  set best ""
  dict for {chain flops} $chains {
    foreach flop [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      if {![string match u_ahb.* $flop] || [string match *u_sync* $flop]
          || [string match spare_* $next]} {
        continue
      }
      set register [$block findInst $flop]
      set output_net [[$register findITerm Q] getNet]
      if {[dict exists $exempt [$output_net getName]] || [upper_wire $output_net]} {
        continue
      }
      lassign [inst_centre $register] px py
      set distance [expr {hypot($px - $x, $py - $y) / 1000.0}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $flop $next]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > $spare_reach} {
    error "metal eco: no chain link of the fabric within $spare_reach um of [$spare getName]"
  }
  lassign $best distance chain flop next
  set scan_in [[[$block findInst $flop] findITerm Q] getNet]
  set following [[$block findInst $next] findITerm SCD]
  $following disconnect
  $following connect [[$spare findITerm Q] getNet]
  lassign [nearest_fabric_net $spare SCE] scan_enable
  $spare setDoNotTouch 0
  foreach {pin net} [list SCD $scan_in SCE $scan_enable] {
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $spare setDoNotTouch 1
  set flops [dict get $chains $chain]
  set index [lsearch -exact $flops $flop]
  dict set chains $chain [linsert $flops [expr {$index + 1}] [$spare getName]]
  puts [format "metal eco: %s joins chain %d after %s (%.1f um), scan enable on %s" [$spare getName] \
    $chain $flop $distance [$scan_enable getName]]
}
set chain_file [open $build/${output}_scan_chains.txt w]
puts $chain_file "# Scan chain order, written by the metal ECO from the scan stitch's order"
puts $chain_file "# chain position flop"
dict for {chain flops} $chains {
  set position 0
  foreach flop $flops {
    puts $chain_file "$chain $position $flop"
    incr position
  }
}
close $chain_file
set lengths {}
dict for {chain flops} $chains {
  lappend lengths [llength $flops]
}
puts "metal eco: chain lengths [join $lengths { }]"

# Check the fanout of every net that gained a load
foreach net [$block getNets] {
  if {![$net isSpecial] && [net_loads $net] > 8} {
    error "metal eco: [$net getName] has [net_loads $net] loads, over the fanout limit of 8"
  }
}

# Find the nets whose pins changed
# A net that lost a pin is routed again from scratch, because its old wire still reaches that pin. A net
# that only gained pins keeps its wire, and the router adds the branches to the new pins.
set changed {}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set pins [net_pins $net]
  if {![dict exists $pins_before $name]} {
    lappend changed $name
    lappend rerouted $net
    continue
  }
  set before [dict get $pins_before $name]
  if {$before eq $pins} {
    continue
  }
  lappend changed $name
  foreach pin $before {
    if {[lsearch -exact $pins $pin] < 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $net
      break
    }
  }
}
puts "metal eco: [llength $used] spare cells used, [llength $changed] nets changed, [llength $rerouted] of them new or routed anew"
foreach name [lsort $changed] {
  puts "metal eco: changed net $name"
}

# Keep the new wires off Metal4 and above
# A range holds every net routed anew and every net that gained pins and had no wire above Metal3. A net
# with wire on Metal4 or Metal5 gets no range, because the router would take those wires off.
set ranged {}
set unranged {}
foreach name $changed {
  if {[upper_wire [$block findNet $name]]} {
    lappend unranged $name
  } else {
    lappend ranged $name
  }
}
set_net_routing -layers Metal2-Metal3 [get_nets $ranged]
puts "metal eco: [llength $ranged] nets kept to Metal2 and Metal3, [llength $unranged] keep their upper wires ([join $unranged {, }])"
global_route -end_incremental
report_step_time "rewiring" $step

# Hold the wires of every other net near the change
# The router moves routed neighbours to make way, so each unchanged net with wire near a changed net's
# pins is drawn as special wiring of its own shapes, which the router routes around and never touches,
# and its wire is set aside and put back afterwards as it was.
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [shape_via $shape] $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

set margin [dbu 20]
set region ""
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $region x0 y0 x1 y1
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
set trunk_nets {}
foreach net [trunk_stage_nets] {
  lappend trunk_nets [$net getName]
}
set held [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $name in $changed || $name in $trunk_nets} {
    continue
  }
  set box [[$net getWire] getBBox]
  if {$box ne "NULL" && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
    dict set held $name [list $net [hold_net $net]]
  }
}
puts [format "metal eco: %d nets held within (%.1f %.1f) to (%.1f %.1f)" [dict size $held] \
  [microns $x0] [microns $y0] [microns $x1] [microns $y1]]

# Route the changed nets in detail
# The drawn clock trunks are held as special wires too, as in the timing ECO rounds.
set step [clock milliseconds]
hold_trunk_wires
detailed_route -output_drc $build/reports/${output}_drc.rpt -or_seed 1 -verbose 1
release_trunk_wires
dict for {name record} $held {
  release_net {*}$record
}
check_antennas -report_file $build/reports/${output}_antennas.rpt
report_unrouted
report_step_time "route" $step

# Check that no other net's wire changed
set others 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $changed} {
    continue
  }
  if {[dict exists $trunk_records $name]} {
    set record [wire_shapes $net]
  } else {
    set record [wire_record $net]
  }
  if {[dict get $wires_before $name] ne $record} {
    puts "metal eco: the wire of $name changed"
    incr others
  }
}
if {$others > 0} {
  error "metal eco: $others nets outside the change have other wires"
}
puts "metal eco: every net outside the change keeps its wire"

# Check that no cell moved, changed or came and went
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "metal eco: $moved cells differ from the base, [llength [$block getInsts]] cells against [dict size $cells_before]"
}
puts "metal eco: [dict size $cells_before] cells, every one as in the base"

save_stage $output
write_verilog $build/$output.v
set file [open $build/reports/${output}_changed_nets.txt w]
puts $file [join [lsort $changed] "\n"]
close $file

# Time the changed layout
time_extracted $output "after metal eco"
report_checks -path_delay max -through [get_nets $changed] -group_path_count 10 -format end \
  > $build/reports/${output}_changed_paths.rpt
report_checks -path_delay min -through [get_nets $changed] -group_path_count 10 -format end \
  > $build/reports/${output}_changed_hold.rpt

# Merge the GDS
set step [clock milliseconds]
merge_gds $output
report_step_time "GDS merge" $step
report_step_time "metal eco stage" $start
