# Marmot-FBC scan shift mode

# Scan clock on the fast clock port
create_clock -name scan_clk -period 40.0 [get_ports clk_fast]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Hold test mode on, so every clock gate passes scan_clk and the fabric clock mux selects clk_fast
set_case_analysis 1 [get_ports test_mode]

# Hold scan shift on
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Scan chains, south edge
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay -max 10.0 {*}$scan_arrival [get_ports {scan_in[*]}]
set_input_delay -min 0.0 {*}$scan_arrival [get_ports {scan_in[*]}]
set_output_delay -max 10.0 {*}$scan_arrival [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}$scan_arrival [get_ports {scan_out[*]}]

# Functional ports
set other_inputs [get_ports {rst_n lane_valid[*] lane_data[*] res_ready ahb_hresetn ahb_hsel ahb_haddr[*]
    ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set other_outputs [get_ports {lane_ready[*] res_valid res_data[*] ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay -max 10.0 {*}$scan_arrival $other_inputs
set_input_delay -min 0.0 {*}$scan_arrival $other_inputs
set_output_delay -max 10.0 {*}$scan_arrival $other_outputs
set_output_delay -min 0.0 {*}$scan_arrival $other_outputs
# The tester holds every functional input still during scan shift, and func.sdc times them.
set_false_path -from $other_inputs
# Nothing strobes the functional outputs during scan shift, and func.sdc times them.
set_false_path -to $other_outputs
