source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_libraries
read_physical
read_verilog $build/synth/$top.v
link_design $top
read_constraints $::env(SDC_FILE)

# OUTLINE
source $build/floorplan/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site [setting floorplan.site]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO ROW
set insts [macros]
if {[llength $insts] != [llength $macro_slots]} {
  error "[llength $insts] macros for [llength $macro_slots] slots"
}
set halo [microns [setting floorplan.macro_halo]]
foreach inst $insts slot $macro_slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Hard blockages keep cells out of the pin channels between mirrored macros.
set block [ord::get_db_block]
foreach box $pin_channels {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [microns $x0] [microns $y0] [microns $x1] [microns $y1]
}

# TAPS
# Row pieces narrower than the tap rule allows are dropped rather than left untapped.
tapcell -distance [setting floorplan.tap_distance] \
  -tapcell_master [setting floorplan.tap_cell] \
  -endcap_master [setting floorplan.tap_cell] \
  -halo_width_x [setting floorplan.macro_halo] \
  -halo_width_y [setting floorplan.macro_halo] \
  -row_min_width [setting floorplan.min_row_width]

# PINS
source $build/floorplan/pins.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

save_stage floorplan
