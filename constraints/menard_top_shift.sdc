# Menard-CMP top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan enable and test mode on, as the tester does through every shift cycle
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every reset inactive for the whole of shift
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk core_rst_n hclk hresetn}]
set core_inputs [get_ports {pix_data[*] pix_valid[*] out_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {pix_ready[*] out_data[*] out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[4]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $core_inputs $ahb_inputs]
set_load 0.02 [all_inputs]
set_load 0.02 [all_outputs]

# Core clock ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Bus clock ports
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Resets are held inactive by test_mode beyond the synchronizers, so only their
# delay to the synchronizers and lane pins is bounded, to one shift cycle.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
set_max_delay -ignore_clock_latency 40.0 -to [get_pins u_lane*/core_rst_n]
set_false_path -hold -to [get_pins u_lane*/core_rst_n]

# Chains never mix the two clocks, and the bridge crossings keep their
# functional meaning: bounded to one shift cycle, with no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
