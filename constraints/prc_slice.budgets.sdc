# ANTENNA BUS
# The antenna budget re-derived on the final top layout, which pads hold at
# the antenna pins of slices 0 and 1 behind its port buffers. The slice was
# laid out against the 575 ps of the mode files and is signed off against
# this one; it replaces only the maximum.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 680 [get_ports {ant_valid ant_first ant_data[*]}]
