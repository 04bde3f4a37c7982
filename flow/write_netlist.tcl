source [file join [file dirname [info script]] common.tcl]

# Taps and other physical cells have no function and stay out of the netlist.
read_libraries
read_physical
read_db $build/placed/$top.odb
write_verilog -remove_cells [list [setting floorplan.tap_cell]] $build/placed/$top.v
