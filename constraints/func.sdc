# Marmot-FBC functional mode

# Fast clock
create_clock -name clk_fast -period 4.629 [get_ports clk_fast]
set_clock_uncertainty -setup 0.139 [get_clocks clk_fast]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fast]

# Bank clock, fast/2 at the bank clock gate
create_generated_clock -name clk_bank -source [get_ports clk_fast] -master_clock clk_fast \
    -edges {1 2 5} [get_pins u_clkgen.u_bank_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.278 [get_clocks clk_bank]
set_clock_uncertainty -hold 0.050 [get_clocks clk_bank]

# List clock, fast/4 at the list clock gate
create_generated_clock -name clk_list -source [get_ports clk_fast] -master_clock clk_fast \
    -edges {1 2 9} [get_pins u_clkgen.u_list_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.556 [get_clocks clk_list]
set_clock_uncertainty -hold 0.050 [get_clocks clk_list]

# Fabric clock, asynchronous to the core
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks hclk]

# Hold test mode off, so the divider gates follow their enables and the fabric clock mux selects hclk
set_case_analysis 0 [get_ports test_mode]

# Hold scan shift off
# The flow runs on this file too. The kit's scan flops check SCD against CLK whatever SCE holds, so every
# chain link is still timed and hold-repaired. The fabric's flops stand in one run of a chain between two
# bank clock flops, so its two end links cross between hclk and clk_bank, where the crossing bounds below
# hold them in this mode and the shift mode times them on scan_clk.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Lanes, north edge
set fast_arrival [at_mean_arrival clk_fast]
set lane_inputs [get_ports {lane_valid[*] lane_data[*]}]
set_input_delay -max 2.1 {*}$fast_arrival $lane_inputs
set_input_delay -min 0.0 {*}$fast_arrival $lane_inputs
set_output_delay -max 2.1 {*}$fast_arrival [get_ports {lane_ready[*]}]
set_output_delay -min 0.0 {*}$fast_arrival [get_ports {lane_ready[*]}]

# Result port, south centre
set_input_delay -max 2.3 {*}$fast_arrival [get_ports res_ready]
set_input_delay -min 0.0 {*}$fast_arrival [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay -max 2.3 {*}$fast_arrival $result_outputs
set_output_delay -min 0.0 {*}$fast_arrival $result_outputs

# AHB-Lite, south centre, with the fabric reset timed as a data input
set fabric_arrival [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay -max 8.0 {*}$fabric_arrival $ahb_inputs
set_input_delay -min 0.0 {*}$fabric_arrival $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_output_delay -max 9.0 {*}$fabric_arrival $ahb_outputs
set_output_delay -min 0.0 {*}$fabric_arrival $ahb_outputs

# Core reset
# rst_n is asserted asynchronously and only reaches the clear pins of the reset synchronizer, so its
# path is bounded by one fast period and has no removal check.
set_max_delay 4.629 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan ports
set scan_ports_in [get_ports {scan_in[*]}]
set scan_ports_out [get_ports {scan_out[*]}]
set_input_delay -max 10.0 {*}$fast_arrival $scan_ports_in
set_input_delay -min 0.0 {*}$fast_arrival $scan_ports_in
set_output_delay -max 10.0 {*}$fast_arrival $scan_ports_out
set_output_delay -min 0.0 {*}$fast_arrival $scan_ports_out
# The chains carry no data in the functional mode, and shift.sdc times them on scan_clk.
set_false_path -from $scan_ports_in
# The chains carry no data in the functional mode, and shift.sdc times them on scan_clk.
set_false_path -to $scan_ports_out

# Fabric to core crossings
# The handshakes hold their data while the request passes a two-flop synchronizer, so each path is
# bounded by the faster clock's period and has no hold check.
set_max_delay 9.258 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_bank]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_bank]

# Core to fabric crossings
# Readback data and status are held while the acknowledge passes a two-flop synchronizer, so each path
# is bounded by the faster clock's period and has no hold check.
set_max_delay 9.258 -ignore_clock_latency -from [get_clocks clk_bank] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_bank] -to [get_clocks hclk]
