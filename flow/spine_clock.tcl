source [file join [file dirname [info script]] top_read.tcl]

# SPINE CLOCK FIGURES
# Arrival at the trunk's nodes, taps and slice pins, each local tree's
# registers, the port registers, and the paths between local trees with the
# trunk node that they share, on the routed top at one corner a session.
# Times are midway between early and late, as the port budgets count them.
set corner $::env(SPINE_CLOCK_CORNER)
if {$corner eq "ff"} {
  set ::env(LIB_FILES) $::env(FAST_LIB_FILES)
  set ::env(SLICE_LIB) $::env(SLICE_FAST_LIB)
} elseif {$corner ne "ss"} {
  error "SPINE_CLOCK_CORNER is ss or ff, not $corner"
}
read_libraries
read_db $build/final/prc_top.odb
read_spef $build/final/prc_top.spef
source $::env(PLATFORM_DIR)/setRC.tcl
report_worst_slack -max
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set period [expr {[get_property [get_clocks $clock_port] period]}]

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
  }
  expr {($late + $early) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set out [open $build/final/spine_clock_$corner.txt w]
proc line {text} {
  puts $::out $text
  puts $text
}
line "# spine clock at $corner on the routed top, ps after the clock port, midway between early and late"

# TRUNK
# Node parents, for the node that two local trees share
set parent [dict create root "" half_0 root half_1 root drop_0 half_0 drop_1 half_1 quarter_0 drop_0 quarter_1 drop_1]
for {set p 0} {$p < 4} {incr p} {
  dict set parent eighth_$p quarter_[expr {$p / 2}]
}
for {set k 0} {$k < 8} {incr k} {
  dict set parent tap_$k eighth_[expr {$k / 2}]
}
# A layout whose tree the builder made alone (release 3.0) has no trunk, and
# its registers are reported by unit.
set trunk [expr {[$block findInst clk_trunk_root] ne "NULL"}]
set slice_arrivals {}
if {$trunk} {
  line "trunk"
  foreach node {root half_0 half_1 drop_0 drop_1 quarter_0 quarter_1 eighth_0 eighth_1 eighth_2 eighth_3} {
    line [format "  node %-10s %7.1f" $node [arrival [get_pins clk_trunk_$node/Y]]]
  }
  for {set k 0} {$k < 8} {incr k} {
    set pin_buffer [arrival [get_pins clk_tap_pin_$k/Y]]
    set tap_root [arrival [get_pins clk_tap_root_$k/Y]]
    set slice [arrival [get_pins u_slice$k/clk]]
    lappend slice_arrivals $slice
    line [format "  tap %d riser %7.1f, input %7.1f, pin buffer %7.1f, tap root %7.1f, u_slice%d clock pin %7.1f" $k \
      [arrival [get_pins clk_trunk_riser_$k/Y]] [arrival [get_pins clk_tap_pin_$k/A]] $pin_buffer $tap_root $k $slice]
  }
} else {
  line "no trunk: the tree builder's tree alone"
  for {set k 0} {$k < 8} {incr k} {
    set slice [arrival [get_pins u_slice$k/clk]]
    lappend slice_arrivals $slice
    line [format "  u_slice%d clock pin %7.1f" $k $slice]
  }
}
set spread [expr {[tcl::mathfunc::max {*}$slice_arrivals] - [tcl::mathfunc::min {*}$slice_arrivals]}]
line [format "slice clock pins: mean %.1f, spread %.1f" [mean $slice_arrivals] $spread]

# LOCAL TREES
set group_pins [dict create]
set register_group [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro]} {
    continue
  }
  set name [get_full_name $inst]
  set group [register_group $name]
  dict lappend group_pins $group $pin
  dict set register_group $name $group
}

# The node that a group hangs from, from its root buffer's input net
proc node_of {group} {
  if {[string match tap_* $group]} {
    return $group
  }
  if {!$::trunk} {
    return "-"
  }
  set net [[[$::block findInst clk_local_$group] findITerm A] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![regexp {^clk_trunk_(.*)$} [$driver getName] -> node]} {
    error "clk_local_$group hangs from [$driver getName], not from a trunk node"
  }
  return $node
}

set all {}
set group_means [dict create]
line [expr {$trunk ? "local trees" : "registers by the local tree that their unit has in release 4.0"}]
dict for {group pins} [lsort -stride 2 -index 0 $group_pins] {
  set values [lmap pin $pins { arrival $pin }]
  lappend all {*}$values
  dict set group_means $group [mean $values]
  line [format "  %-10s from %-9s %5d registers, mean %7.1f, min %7.1f, max %7.1f" $group [node_of $group] \
    [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set common [mean $all]
set worst 0.0
dict for {group value} $group_means {
  if {abs($value - $common) > abs($worst)} {
    set worst [expr {$value - $common}]
    set worst_group $group
  }
}
line [format "all %d registers: mean %.1f, farthest local tree %s at %+.1f from it" [llength $all] $common \
  $worst_group $worst]

# PORT REGISTERS
# The top's registers that take a top input or drive a top output, against
# the mean of all registers, which is the port budgets' reference.
set port_registers [dict create]
foreach pin [get_pins -quiet [get_fanout -from [all_inputs -no_clocks] -endpoints_only]] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only]] {
  dict set port_registers [get_full_name [get_property $pin instance]] 1
}
set deviations [dict create]
foreach name [dict keys $port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq "" || ![dict exists $register_group $name]} {
    continue
  }
  dict set deviations $name [expr {[arrival $pin] - $common}]
}
if {![dict size $deviations]} {
  error "no port registers found"
}
set far 0.0
dict for {name deviation} $deviations {
  if {abs($deviation) >= abs($far)} {
    set far $deviation
    set far_name $name
  }
}
set values [dict values $deviations]
line [format "port registers: %d, mean %+.1f from all registers, farthest %+.1f at %s of %s (5%% of the period: %.1f)" \
  [llength $values] [mean $values] $far $far_name [dict get $register_group $far_name] [expr {0.05 * $period}]]

# PATHS BETWEEN LOCAL TREES
proc ancestors {node} {
  set chain {}
  while {$node ne ""} {
    lappend chain $node
    set node [dict get $::parent $node]
  }
  return $chain
}

proc shared_node {first second} {
  set above [ancestors [node_of $second]]
  foreach node [ancestors [node_of $first]] {
    if {$node in $above} {
      return $node
    }
  }
  error "no shared node for $first and $second"
}

if {!$trunk} {
  line "paths between local trees: none without a trunk"
  close $out
  exit 0
}
line "paths between local trees: worst setup and hold slack from launch to capture tree"
set pairs [dict create]
foreach delay {max min} {
  dict for {group pins} $group_pins {
    set cells [lmap pin $pins { get_property $pin instance }]
    set paths [find_timing_paths -from $cells -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    foreach path $paths {
      set end [get_full_name [get_property [get_property $path endpoint] instance]]
      if {![dict exists $register_group $end]} {
        continue
      }
      set capture [dict get $register_group $end]
      if {$capture eq $group} {
        continue
      }
      set slack [get_property $path slack]
      set key [list $group $capture]
      if {![dict exists $pairs $key $delay] || $slack < [dict get $pairs $key $delay]} {
        dict set pairs $key $delay $slack
      }
    }
  }
}
dict for {key slacks} [lsort -stride 2 -index 0 $pairs] {
  lassign $key launch capture
  set setup [expr {[dict exists $slacks max] ? [format %7.1f [dict get $slacks max]] : "      -"}]
  set hold [expr {[dict exists $slacks min] ? [format %7.1f [dict get $slacks min]] : "      -"}]
  line [format "  %-10s -> %-10s shared node %-9s setup %s hold %s" $launch $capture [shared_node $launch $capture] \
    $setup $hold]
}
line "pairs: [dict size $pairs]"
close $out
