source [file join [file dirname [info script]] top_read.tcl]
load_built_stage routed
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer
dict for {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
set reports $build/reports
set block [ord::get_db_block]

# ROUTED TIMING
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_stage hold_eco_before

# HOLD REPAIR ON THE ROUTED DESIGN
# Only hold buffers are added. Cells that legalization moves, and the new
# buffers, lose their wires and are routed again with the rest kept.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
# Only the ends below the margin are padded: keeping slack in hand at the
# others took 1,413 buffers for 124 ends.
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# FILL AND DETAILED ROUTE
filler_placement $fill_cells
global_connect
check_placement -verbose
tee -variable routed [list detailed_route -output_drc $reports/hold_eco_drc.rpt -droute_end_iter $route_end_iteration \
  -verbose 1]
set counts [regexp -all -inline -line {^.*Number of violations = \d+\..*$} $routed]
if {![regexp {Number of violations = (\d+)\.} [lindex $counts end] -> markers]} {
  error "the router gave no violation count"
}
puts "router violations: $markers"
set antennas [check_antennas -report_file $reports/antenna_hold_eco.rpt]
puts "antenna violations: $antennas"

save_stage repaired

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_stage repaired

set handle [open $reports/route_markers.txt w]
puts $handle "router violations $markers"
puts $handle "antenna violations $antennas"
close $handle
