# Lane constraints, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
# Sign-off times this mode with scan off. The flow leaves both controls free
# so that shift paths get hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# The timing views are written without drivers, since write_timing_model
# would add the driver of the clock port to every arc.
set data_inputs [get_ports {pix_data[*] pix_valid code_ready cfg_* ctl_* lane_id[*] scan_in[*] scan_en test_mode}]
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk core_rst_n}]
}
set_load 0.020 [all_outputs]

set outside [at_mean_arrival core_clk]

# Pixel port
set_input_delay {*}$outside -max 4.0 [get_ports {pix_data[*] pix_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {pix_data[*] pix_valid}]
set_output_delay {*}$outside -max 4.0 [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# Code port
set_input_delay {*}$outside -max 4.5 [get_ports code_ready]
set_input_delay {*}$outside -min 0.0 [get_ports code_ready]
set_output_delay {*}$outside -max 4.5 [get_ports {code_data[*] code_valid code_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {code_data[*] code_valid code_last}]

# Configuration and control
set control_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] ctl_* lane_id[*]}]
set_input_delay {*}$outside -max 4.5 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 4.5 [get_ports {sts_frames[*] sts_held}]
set_output_delay {*}$outside -min 0.0 [get_ports {sts_frames[*] sts_held}]

# Reset
set_input_delay {*}$outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
# The lane reset is asynchronous and only reaches the two flops of the reset
# synchronizer, so its assertion is bounded to one cycle and its release has no
# hold check. Recovery and removal of the synchronized reset stay timed.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Scan ports
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# The scan ports switch only in test, and their shift cycles of 40 ns are timed
# by the shift constraints, so this mode keeps only their hold checks.
set_false_path -setup -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
# Sign-off holds scan_en and test_mode by case analysis in this mode, so only
# the flow, which leaves them free, needs their setup exception.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
