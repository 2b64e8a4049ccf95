# Design and library setup

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/lib.tcl

set design marmot_fbc
set build [file normalize [env_or BUILD $root/build/$design]]
set threads [env_or THREADS 8]
set netlist [env_or NETLIST $build/1_synth.v]
set sdc [env_or SDC $root/constraints/func.sdc]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
file mkdir $build $build/reports

set_thread_count $threads

# Scan twins of the kit's flops
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Read Liberty per corner
# Every stage and ECO round, hold rounds included, loads both corners. Each final timing report loads one
# corner alone (CORNERS), because with both loaded a divided clock takes the slow corner's latency up to its
# gate at the fast corner too. LIBERTY_REVISION names another
# cell revision, for an analysis of the final layout and for the ECO rounds that repair on it; every stage
# that judges the layout reads sign-off's.
source $flow_dir/libraries.tcl
set corners [env_or CORNERS {slow fast}]
set cell_revision [env_or LIBERTY_REVISION $liberty_signoff_revision]
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files $corner $cell_revision] {
    read_liberty -corner $corner $file
  }
}

# Read LEF and netlist, or the previous stage
if {![info exists input] || $input eq ""} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_verilog $netlist
  link_design $design
} else {
  read_db $build/$input.odb
}

# Read constraints
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $sdc

# Repair data edges to the design transition target
# The kit's limits (2.5 ns, 0.3 pF at drive 1) allow edges far too slow for the 4.629 ns period, so repair
# works to 0.45 ns, about a tenth of it. The target stays out of the hand-off constraints.
set design_transition 0.45
set_max_transition $design_transition [current_design]

# Set wire RC for each corner
source $platform/setRC.tcl
set_corner_rc

# Keep clock gates and hold cells out of repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# Route signals on Metal2 to Metal5
# Metal1 carries only pins and rails, and TopMetal1 and above belong to the grid and the chip.
set signal_layers Metal2-Metal5
if {[info exists input] && $input ne ""} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}
