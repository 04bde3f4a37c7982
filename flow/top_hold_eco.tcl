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
read_signoff_parasitics $build/routed/prc_top.def routed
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

# CLOCK BALANCE ON THE ROUTED DESIGN
# The local trees were balanced on global routes, which put the trunk and the
# long trees at other delays than their extracted wires do. Each group's
# chain of delay cells gains or loses cells to meet the slices' registers
# again, at the delay of one cell in the middle of a chain.
source [file join [file dirname [info script]] top_clock_balance.tcl]
lassign [report_balance routed] target means
set delays {}
foreach inst [$block getInsts] {
  if {![string match clk_delay_* [$inst getName]]} {
    continue
  }
  set next [[$inst findITerm Y] getNet]
  foreach iterm [$next getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match clk_delay_* [[$iterm getInst] getName]]} {
      set pin [get_pins "[$inst getName]/A"]
      set out [get_pins "[$inst getName]/Y"]
      lappend delays [expr {[get_property $out arrival_max_rise] - [get_property $pin arrival_max_rise]}]
    }
  }
}
set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : $delay_cell_estimate}]
puts [format "BALANCE one delay cell in a chain: %.1f ps, from %d cells" $step [llength $delays]]
# Whole cells first, so that each group ends at most one cell late, then the
# last cell of its chain takes the size or threshold voltage that brings the
# group nearest the slices, judged by the timer on a register of the group.
set rebalanced [dict create]
dict for {group mean} $means {
  set count [expr {int(ceil(($target - $mean) / $step - 0.25))}]
  if {$count > 0} {
    set nets [add_delay_cells $group $count eco]
  } elseif {$count < 0} {
    set nets [remove_delay_cells $group [expr {-$count}]]
  } else {
    continue
  }
  puts [format "BALANCE %-12s %+d delay cells" $group $count]
  foreach net $nets {
    dict set rebalanced [$net getName] $net
  }
}
extract_parasitics -for_timing
read_signoff_parasitics $build/routed/prc_top.def balanced [dict keys $rebalanced]
lassign [report_balance "whole cells"] target means
set probes [group_probes]
dict for {group mean} $means {
  set chain [delay_chain $group]
  if {![llength $chain]} {
    continue
  }
  set cell [lindex $chain end]
  set probe [dict get $probes $group]
  set start [get_property $probe arrival_max_rise]
  set best [[$cell getMaster] getName]
  set best_gap [expr {abs($target - $mean)}]
  $cell setDoNotTouch 0
  foreach variant $delay_cell_variants {
    $cell swapMaster [[ord::get_db] findMaster $variant]
    set gap [expr {abs($target - ($mean + [get_property $probe arrival_max_rise] - $start))}]
    if {$gap < $best_gap - 0.5} {
      set best $variant
      set best_gap $gap
    }
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  $cell setDoNotTouch 1
  puts [format "BALANCE %-12s last delay cell %s, %.1f ps from the slices" $group $best $best_gap]
}

# The port budgets count from the register nearest the mean clock arrival,
# which the balance has moved, so the constraints are read again before the
# hold repair, as the final stage will read them.
read_constraints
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
foreach {name net} $rebalanced {
  dict set touched $name $net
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
read_signoff_parasitics $build/repaired/prc_top.def repaired
report_stage repaired

set handle [open $reports/route_markers.txt w]
puts $handle "router violations $markers"
puts $handle "antenna violations $antennas"
close $handle
