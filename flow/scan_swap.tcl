# Scan flop swap

set swap_start [clock milliseconds]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en net"
}

# Replace each flop by its scan twin under the same name
# The database refuses to swap masters whose pin counts differ, so each flop is made anew and
# rewired pin by pin. SCE joins scan_en at once, so that repair builds its buffer tree, and SCD
# waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# List sequential cells left without a twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [lsearch -exact [dict values $scan_twins] [$master getName]] < 0} {
    lappend plain "[plain_name $inst] ([$master getName])"
  }
}
puts "scan swap: $swapped flops swapped, [llength $plain] other sequential cells"
foreach line [lrange $plain 0 19] {
  puts "  not swapped: $line"
}
report_step_time "scan swap" $swap_start
