source [file join [file dirname [info script]] common.tcl]

# A quick static drop estimate for grid changes, fed at the same points as
# sign-off. Activity is a flat default, so only the comparison between grids
# counts, not the figure itself.
load_built_stage final

# Sheet and cut resistance from the platform's wire values, which are per
# micron of a minimum-width wire.
set tech [ord::get_db_tech]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set values [read $handle]
close $handle
foreach {match kind name kohms} [regexp -all -inline -line {set_layer_rc -(layer|via) (\w+) -resistance (\S+)} $values] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    $layer setResistance [expr {$kohms * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
  } else {
    $layer setResistance [expr {$kohms * 1000.0}]
  }
}

# CELL POWER
set_power_activity -input -activity 0.1
foreach inst [macros] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[setting feed.macro_mw] / 1000.0}] -corner ss
}
report_power -corner ss

# DROP
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? [setting feed.supply] : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $build/final/sources.$net -voltage_file $build/reports/ir_$net.csv -corner ss
}
