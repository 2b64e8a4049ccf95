# Layout picture from a DEF

set def_file $::env(DEF)
set png_file $::env(PNG)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Read the views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $sram_lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]

# Colour each lane, the banks, and the hash and spill units
# Names keep the netlist's escaped brackets, so the ? stands for the backslash.
set lanes 0
while {[$block findBTerm "lane_valid\[$lanes\]"] ne "NULL"} {
  incr lanes
}
set groups {}
for {set k 0} {$k < $lanes} {incr k} {
  lappend groups [list "g_lane?\\\[$k*"]
}
lappend groups g_bank* {u_hash* u_spill*}
set colour 0
foreach group $groups {
  set count 0
  foreach pattern $group {
    incr count [select -type Inst -name $pattern -highlight $colour]
  }
  puts "colour $colour: $count cells of $group"
  incr colour
}

# Mark the spare cells that an ECO uses, those with an output on a net
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      select -type Inst -name [$inst getName] -highlight 6
      lappend used $inst
      break
    }
  }
}
puts "colour 6: [llength $used] spare cells in use"

# Draw the whole die, or with AREA=spares the spare cells in use and 60 um round them, with cells and
# macros, without wires
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(AREA)] && $::env(AREA) eq "spares"} {
  if {[llength $used] == 0} {
    error "layout picture: no spare cell is in use"
  }
  set box [[lindex $used 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach inst $used {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set margin 60.0
  set area [list [expr {max(0.0, [ord::dbu_to_microns $x0] - $margin)}] \
    [expr {max(0.0, [ord::dbu_to_microns $y0] - $margin)}] \
    [expr {min([ord::dbu_to_microns [$die xMax]], [ord::dbu_to_microns $x1] + $margin)}] \
    [expr {min([ord::dbu_to_microns [$die yMax]], [ord::dbu_to_microns $y1] + $margin)}]]
}
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
save_image -area $area -width $width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/Metal1 false} \
  $png_file
puts "picture: $png_file"
