source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_physical
read_db $build/final/$top.odb
set_layer_values
report_worst_slack -max

# The constraints are a copy without set_driving_cell, whose cell delay the
# model would add to every arc from a port.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# TIMING VIEW
file mkdir $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# ABSTRACT
# Written once, with the slow corner, since it holds no timing.
if {$corner eq "slow"} {
  write_abstract_lef $build/views/$top.lef
}
