# Power grid

set pdn_start [clock milliseconds]

# Join supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with TopMetal1 block pins
# At 150 mW and 1.2 V the block draws 125 mA, about 30 mA per mm2 of row area, so a VDD rail
# carries 0.12 uA per um. The via stack from a 0.44 um rail to TopMetal1 (five cuts of 20 ohm on
# Via1 to Via4, two of 4 ohm on TopVia1) has about 18 ohm and dominates the drop, so with straps
# of each net every 75.6 um a stack feeds 9 uA and drops 0.2 mV; the rail itself adds 0.03 mV.
# That leaves a factor of ten on local density and on the measured power within 36 mV (3%).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9

# Metal5 straps east to west over the whole core
# A via stack from a rail to TopMetal1 is dropped where it would pass through a Metal5 strap, and a
# rail that loses all its stacks stops the grid (PDN-0179). Each strap therefore lies midway between
# two rails: its pitch of 30.24 um is eight rows, and the offset, which places the strap's centre line,
# is half a row.
# One strap of each net every 30.24 um crosses the shortest SRAM supply pin column (VDD! of the
# 512x64 macro, 38.8 um tall) at least once in either orientation.
set row_height 3.78
set strap_width 2.0
set strap_pitch [expr {8 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$row_height / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the SRAM supply pins to the Metal5 straps
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*}
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
report_step_time "power grid" $pdn_start
