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
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr used [select -type Inst -name [$inst getName] -highlight 6]
      break
    }
  }
}
puts "colour 6: $used spare cells in use"

# Draw the whole die, or the area that AREA gives in microns, with cells and macros, without wires
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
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
