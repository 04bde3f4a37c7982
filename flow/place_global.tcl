source [file join [file dirname [info script]] common.tcl]

load_stage scan
set_dont_use [setting placement.dont_use]

# BAND UNDER THE MACRO ROW
# Below the macro row every horizontal route between the west, the pin
# channels' mouths and the row island to the east passes through a narrow
# band, where the cells' own pins crowd M2 and M4 too. For global placement a
# partial blockage caps the cell density in that band, found by query from the
# macros; it is taken off again before legalization, which would take it for
# a hard one over the taps.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [microns [setting floorplan.macro_halo]]
set row_low 1e12
set row_east 0
foreach inst [macros] {
  set box [$inst getBBox]
  set row_low [expr {min($row_low, [$box yMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
}
set band_top [expr {($row_low - $halo) / 1000.0}]
set band_box [list [expr {[$core xMin] / 1000.0}] [expr {$band_top - [setting placement.band_height]}] \
  [expr {($row_east + $halo) / 1000.0}] $band_top]
set band [create_blockage -region $band_box -max_density [setting placement.band_density]]
puts "band under the macro row: $band_box at [setting placement.band_density]% density"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
  -density [setting placement.density] -random_seed [setting placement.seed]

odb::dbBlockage_destroy $band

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
