source [file join [file dirname [info script]] top_read.tcl]
load_stage placed
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
source [file join [file dirname [info script]] top_trunk_routing.tcl]

# LOCAL TREES
# The trunk, its taps and the local root buffers are fixed and untouchable,
# so the tree builder builds only below the local roots. The slices' views
# carry their own insertion delay. The top has no memories.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr $clock_ndr

# TRUNK ON ITS OWN WIRES
# The placement estimate takes every clock wire as a thin M5 wire, which
# makes the wide M6 trunk far slower than it routes. The local trees are
# balanced on global routes instead.
dict for {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion
estimate_parasitics -global_routing

# BALANCE AGAINST THE SLICES
source [file join [file dirname [info script]] top_clock_balance.tcl]

# Delay cells go in series right below the root buffer, so its whole tree
# moves with them. The first round adds part of the cells that the estimate
# asks for, and the second the rest at the delay that the first cells showed.
set first_round_share 0.6
global_route -start_incremental
set chain_cells 0
for {set round 1} {$round <= 2} {incr round} {
  lassign [report_balance "round $round"] target means
  set added {}
  dict for {group mean} $means {
    set step $delay_cell_estimate
    if {$round > 1 && [dict exists $steps $group]} {
      set step [dict get $steps $group]
    }
    set share [expr {$round == 1 ? $first_round_share : 1.0}]
    set count [expr {int(floor($share * ($target - $mean) / $step + 0.5))}]
    if {$count <= 0} {
      continue
    }
    add_delay_cells $group $count $round
    incr chain_cells $count
    dict set added $group $count
  }
  detailed_placement
  estimate_parasitics -placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  if {$round == 1} {
    set steps [dict create]
    set after [group_arrivals]
    dict for {group count} $added {
      dict set steps $group [expr {([dict get $after $group] - [dict get $means $group]) / $count}]
      puts [format "BALANCE %-12s %d delay cells, %.1f ps each" $group $count [dict get $steps $group]]
    }
    global_route -start_incremental
  }
}
report_balance final
puts "BALANCE delay cells $chain_cells"

# PORT BUDGETS AFTER THE TREE
# The constraints measure the port delays from the mean clock arrival, which
# exists only once the tree is built. The timing graph is built before the
# strict read, as when a built stage is loaded.
estimate_parasitics -placement
report_worst_slack -max
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock $clock_port

# SETUP AND HOLD REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
# Only the ends that miss the margin are padded (-hold_missed_only). The
# repair otherwise keeps slack in hand at ends that meet it as well, which
# added 702 buffers for 204 ends and crowded the spine at global route.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
report_clock_skew
