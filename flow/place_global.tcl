source [file join [file dirname [info script]] common.tcl]

load_stage scan
set_dont_use [setting placement.dont_use]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
  -density [setting placement.density] -random_seed [setting placement.seed]

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports

# The functional constraints hold scan_en constant, so the port gets its
# buffer by hand.
insert_buffer -net [setting scan.enable] -buffer_cell [setting scan.port_buffer] \
  -buffer_name scan_enable_port -net_name scan_enable_port
repair_design
estimate_parasitics -placement

save_stage global_place
write_scan_cells $build/global_place/scan_cells.txt
report_stage global_place
