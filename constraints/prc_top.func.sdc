# CLOCK

create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE

# Scan shift is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# layer stream
set layer_inputs [get_ports {lyr_valid lyr_data[*] lyr_last}]
set_input_delay {*}$outside -max 410 $layer_inputs
set_input_delay {*}$outside -min 0 $layer_inputs
set_output_delay {*}$outside -max 410 [get_ports lyr_ready]
set_output_delay {*}$outside -min 0 [get_ports lyr_ready]

# coefficient stream
set coefficient_inputs [get_ports {coef_valid coef_data[*] coef_last}]
set_input_delay {*}$outside -max 510 $coefficient_inputs
set_input_delay {*}$outside -min 0 $coefficient_inputs
set_output_delay {*}$outside -max 510 [get_ports coef_ready]
set_output_delay {*}$outside -min 0 [get_ports coef_ready]

# antenna buses
set antenna_outputs [get_ports {ant*_valid ant*_first ant*_data[*]}]
set_output_delay {*}$outside -max 460 $antenna_outputs
set_output_delay {*}$outside -min 0 $antenna_outputs

# status
set status_outputs [get_ports {sts_stale sts_error}]
set_output_delay {*}$outside -max 460 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset
set_input_delay {*}$outside -max 410 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 410 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 460 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
