# Menard-CMP top, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.5 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan controls
# Sign-off times this mode with scan off. The flow leaves both controls free
# so that shift paths get hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Clock and reset drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk core_rst_n hclk hresetn}]
set_load 0.05 [get_ports {hclk hresetn}]

# Pixel ports
set pixel_inputs [get_ports {pix_data[*] pix_valid[*]}]
set pixel_outputs [get_ports {pix_ready[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $pixel_inputs
set_load 0.02 [concat $pixel_inputs $pixel_outputs]

# Code output
set out_inputs [get_ports out_ready]
set out_outputs [get_ports {out_data[*] out_valid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $out_inputs
set_load 0.02 [concat $out_inputs $out_outputs]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $ahb_inputs
set_load 0.05 [concat $ahb_inputs $ahb_outputs]

# Scan and test ports
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ahb_scan_input [get_ports {scan_in[4]}]
set ahb_scan_output [get_ports {scan_out[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $core_scan_inputs $ahb_scan_input]
set_load 0.02 [concat $core_scan_inputs $core_scan_outputs $ahb_scan_input $ahb_scan_output]

# Budgets against the core clock
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.4 $pixel_outputs
set_output_delay {*}$core_outside -min 0.0 $pixel_outputs
set_input_delay {*}$core_outside -max 3.8 $out_inputs
set_input_delay {*}$core_outside -min 0.0 $out_inputs
set_output_delay {*}$core_outside -max 3.8 $out_outputs
set_output_delay {*}$core_outside -min 0.0 $out_outputs
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Budgets against the bus clock
set ahb_outside [at_mean_arrival hclk]
set_input_delay {*}$ahb_outside -max 10.0 [concat $ahb_inputs $ahb_scan_input]
set_input_delay {*}$ahb_outside -min 0.0 [concat $ahb_inputs $ahb_scan_input]
set_output_delay {*}$ahb_outside -max 10.0 [concat $ahb_outputs $ahb_scan_output]
set_output_delay {*}$ahb_outside -min 0.0 [concat $ahb_outputs $ahb_scan_output]

# Scan ports switch only in test, where the shift constraints time them at
# 40 ns, so this mode keeps only their hold checks.
set_false_path -setup -to [concat $core_scan_outputs $ahb_scan_output]

# Scan data reaches only the scan input of the first flop of each chain, which
# the scan enable deselects in this mode, so its setup check is cut here.
set_false_path -setup -from [get_ports {scan_in[*]}]

# The flow also leaves the scan controls free, so their setup is cut there too
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Resets are asserted asynchronously and released through a synchronizer at each
# level, so only their delay to the synchronizers and lane pins is bounded, to one
# cycle of the clock they are released in.
set_max_delay -ignore_clock_latency 8.5 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 8.5 -to [get_pins u_lane*/core_rst_n]
set_false_path -hold -to [get_pins u_lane*/core_rst_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# The bridge holds its request, acknowledge and data steady until the other side
# has taken them through a two-flop synchronizer, so every hclk and core_clk
# crossing is bounded to one core_clk period and has no hold check.
set_max_delay -ignore_clock_latency 8.5 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.5 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
