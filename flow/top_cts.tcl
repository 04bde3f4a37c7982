source [file join [file dirname [info script]] top_read.tcl]
load_stage placed
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer $clock_wire_layer

# CLOCK TREE
# The slices' timing views carry their own insertion delay, and the tree
# builder balances the top's registers against it. The top has no memories.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr $clock_ndr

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
