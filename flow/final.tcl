source [file join [file dirname [info script]] common.tcl]

load_built_stage routed

# FINAL DATABASE, DEF AND NETLISTS
# The netlist for the top and the equivalence check leaves out the cells that
# have no function. The full one keeps them for layout checks.
save_stage final
set physical [list [setting floorplan.tap_cell] {*}[setting routing.fill_cells]]
write_verilog -remove_cells $physical $build/final/$top.v
write_verilog $build/final/${top}_physical.v

# FINAL TIMING
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build/final/$top.spef
report_stage final
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_clock_skew
