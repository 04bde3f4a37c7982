# CLOCK

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 13 [get_ports {gram_valid gram_data[*]}] ;# wire to the reduction adder in the spine
set_load 5 [get_ports {ant_valid ant_first ant_data[*] scan_out[*]}]

# PORT DELAYS

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, inverse and reset from the leaf stage
set leaf_inputs [get_ports {bc_valid bc_kind[*] bc_group[*] bc_index[*] bc_data[*] bc_keep inv_valid inv_first inv_data[*] rst_n}]
set_input_delay {*}$outside -max 215 $leaf_inputs
set_input_delay {*}$outside -min -25 $leaf_inputs

# partial Gram matrix to the reduction tree
set gram_outputs [get_ports {gram_valid gram_data[*]}]
set_output_delay {*}$outside -max 150 $gram_outputs
set_output_delay {*}$outside -min -55 $gram_outputs

# antenna bus to the top's north pins
set antenna_outputs [get_ports {ant_valid ant_first ant_data[*]}]
set_output_delay {*}$outside -max 680 $antenna_outputs
set_output_delay {*}$outside -min -35 $antenna_outputs

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 4130 $scan_inputs
set_input_delay {*}$outside -min -35 $scan_inputs
set_output_delay {*}$outside -max 4140 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -35 [get_ports {scan_out[*]}]

# The scan enable is timed at the shift clock, so that its change between
# shift and capture is checked. It crosses half the die from the top's pin,
# which takes its maximum past the scan inputs'.
set scan_enable [get_ports {scan_en}]
set_input_delay {*}$outside -max 4800 $scan_enable
set_input_delay {*}$outside -min -35 $scan_enable
