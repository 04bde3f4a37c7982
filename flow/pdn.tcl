source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS

# Each strap layer alternates VDD and VSS at half its pitch. The M6 straps run
# to the die edge, where the top level lands its M7 straps on them.
set m5_width [setting pdn.m5_width]
set m5_pitch [setting pdn.m5_pitch]
set m6_width [setting pdn.m6_width]
set m6_pitch [setting pdn.m6_pitch]
set cut_pitch [setting pdn.cut_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width [setting pdn.rail_width] -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [setting pdn.m5_offset]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset [setting pdn.m6_offset] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $cut_pitch

# MACRO GRID
# The core M5 straps pass over the memories, which have nothing above M4, and
# land on their M4 supply pins.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [setting floorplan.macro_master] \
  -halo [lrepeat 4 [setting floorplan.macro_halo]]
add_pdn_connect -grid memories -layers {M4 M5} -cut_pitch $cut_pitch

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
