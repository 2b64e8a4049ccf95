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
# The rails join TopMetal1 directly, which leaves Metal5 in the middle band to the signals.
# Rows cut short by a macro halo can end far from a strap, so their rail ends are fed as well.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids on Metal5
# VDD! covers only the 39 to 47 um of each pin column next to the signal pins, so Metal5 straps
# repeat every 30 um to cross it at least once in every orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -feed_rail_ends
report_step_time "power grid" $pdn_start
