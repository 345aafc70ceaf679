# Lane constraints, scan shift

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode
# Scan enable selects the scan data of every flop and opens every clock gate,
# and test mode holds the synchronized reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set data_inputs [get_ports {pix_data[*] pix_valid code_ready cfg_* ctl_* lane_id[*] scan_in[*] scan_en test_mode}]
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk core_rst_n}]
}
set_load 0.020 [all_outputs]

set outside [at_mean_arrival core_clk]

# Functional ports
set timed_inputs [get_ports {pix_data[*] pix_valid code_ready cfg_* ctl_* lane_id[*]}]
set timed_outputs [get_ports {pix_ready code_data[*] code_valid code_last sts_frames[*] sts_held}]
set_input_delay {*}$outside -max 10.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 10.0 $timed_outputs
set_output_delay {*}$outside -min 0.0 $timed_outputs

# Scan chain ports
# At the top, each lane's scan_out drives the next lane's scan_in directly, so
# both sides take 25 ns of the outside time and the lane keeps 15 ns inside on
# each end, which sums to one 40 ns shift cycle across the link.
set_input_delay {*}$outside -max 25.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 25.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Reset
set_input_delay {*}$outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
# The lane reset is asynchronous and only reaches the two flops of the reset
# synchronizer, so its assertion is bounded to one functional cycle and its
# release has no hold check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
