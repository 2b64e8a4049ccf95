# Clock tap report

set input 4_cts
if {[info exists ::env(TAP_STAGE)]} {
  set input $::env(TAP_STAGE)
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/clock_trunks.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Walk a tap's tree down to the registers and macros
proc walk {net depth gates} {
  global leaves
  foreach iterm [sinks_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      walk [$output getNet] [expr {$depth + 1}] $gates
    } elseif {[string match *slgcp* $master]} {
      walk [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] [expr {$gates + 1}]
    } else {
      lappend leaves [list $iterm $depth $gates]
    }
  }
}

# Report each tap net of the three trunks
puts [format "%-28s %6s %6s %6s %7s %7s %7s %7s %7s" tap sinks gated levels first mean last width height]
foreach net [$block getNets] {
  if {![regexp {^clk_(fast|bank|list)_trunk_tap[0-9]+_net$} [$net getName]]} {
    continue
  }
  set leaves {}
  walk $net 0 0
  set arrivals {}
  set levels {}
  set gated 0
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign $leaf iterm depth gates
    set arrival [pin_arrival $iterm]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend arrivals $arrival
    lappend levels $depth
    if {$gates > 0} {
      incr gated
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set sorted_levels [lsort -integer $levels]
  puts [format "%-28s %6d %6d %3d-%-2d %7.3f %7.3f %7.3f %7.0f %7.0f" [$net getName] [llength $arrivals] $gated \
    [lindex $sorted_levels 0] [lindex $sorted_levels end] [tcl::mathfunc::min {*}$arrivals] $mean \
    [tcl::mathfunc::max {*}$arrivals] [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]
}
