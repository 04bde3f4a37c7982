source [file join [file dirname [info script]] top_read.tcl]
load_built_stage shift_hold
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer
dict for {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
source [file join [file dirname [info script]] top_trunk_routing.tcl]

# GLOBAL ROUTE
# A route that ends with overflow stops here, before the detailed route. The
# only overflow let through is one that the router finds within the share of
# tracks that the layer adjustment keeps back, on at most
# route_reserve_overflow gcell edges, where every track that it takes is free.
proc route_globally {report args} {
  tee -file $report [list global_route -verbose {*}$args]
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
    error "no congestion table in $report"
  }
  if {$overflow == 0} {
    puts "global route overflow: none"
    return
  }
  if {[regexp {GRT-9010\] (\d+) gcell edges? exceeds? the adjusted capacity by (\d+) tracks?; all have free tracks} $text -> edges tracks]
      && $tracks == $overflow && $edges <= $::route_reserve_overflow} {
    puts "global route overflow: $overflow tracks on $edges gcell edges, within the tracks kept back"
    return
  }
  error "global route ends with an overflow of $overflow tracks"
}

# The global router's early end stopped twice with one track over while it
# still gained, so it gets a fixed number of rounds.
route_globally $reports/congestion.rpt -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
# The repaired design is routed again incrementally: only the nets that repair
# touched get new routes, so that a fresh route of every net cannot move the
# congestion elsewhere.
global_route -start_incremental
# The scan enable tree is repaired with its case lifted, as at placement,
# because its leaves lengthen once they are routed.
set enable [get_ports scan_en]
unset_case_analysis $enable
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 $enable
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
# Only the ends that miss the margin are padded. Without -hold_missed_only
# the repair keeps slack in hand at the ends that meet it too, under the
# pessimistic wires of the global route: 1,986 buffers for 2 ends that missed,
# which crowded the spine. The routed design's hold ECO judges hold on the
# extracted wires.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose
route_globally $reports/congestion_repaired.rpt -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# ANTENNAS
# The kit states no antenna rules, so the check stands in for a repair.
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna violations on global routes: $antennas"

# FILL
# The rows are filled before detailed routing, so that the router sees the
# cells' metal and no cell comes in under a finished wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
tee -variable routed [list detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_end_iteration \
  -verbose 1]
set counts [regexp -all -inline -line {^.*Number of violations = \d+\..*$} $routed]
if {![regexp {Number of violations = (\d+)\.} [lindex $counts end] -> markers]} {
  error "the router gave no violation count"
}
puts "router violations: $markers"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"

save_stage routed

# ROUTED TIMING
# The database is saved first, because extraction drops the router's patches.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_stage routed

# Markers left by the router are judged by the sign-off's routing check, which
# reads the saved design afresh.
set handle [open $reports/route_markers.txt w]
puts $handle "router violations $markers"
puts $handle "antenna violations $antennas"
close $handle
