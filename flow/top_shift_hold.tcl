source [file join [file dirname [info script]] top_read.tcl]

# The functional constraints hold scan_en at 0, so hold on the shift paths is
# repaired in a session of its own on the shift constraints.
load_built_stage cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SHIFT HOLD REPAIR
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1
}
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage shift_hold
report_stage shift_hold
