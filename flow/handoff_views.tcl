set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# LIBRARIES AND LAYOUT
# One corner a session, so that each view carries its own corner's delays.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $out

# CONSTRAINTS
# Only the timing view needs them. The graph is built before they are read,
# and any warning while reading them stops the session, as in the flow.
set timing_view [expr {$::env(HANDOFF_SDC) ne ""}]
if {$timing_view} {
  report_worst_slack -max
  set ::clock_tree_built 1
  tee -quiet -variable messages [list read_sdc $::env(HANDOFF_SDC)]
  puts -nonewline $messages
  if {[regexp -line {^.*WARNING.*$} $messages]} {
    error "warnings while reading $::env(HANDOFF_SDC)"
  }
}

# PARASITICS
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $out/${design}_$corner.spef

# TIMING VIEW AND ABSTRACT
if {$timing_view} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  report_checks -path_delay max -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -format end -group_path_count 3 -digits 1
  if {$corner eq "slow"} {
    write_abstract_lef $out/$design.lef
  }
}
