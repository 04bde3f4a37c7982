# LOCAL TREES BY UNIT
# The registers and clock gates on the clock port are grouped by unit, and
# each group gets a fixed root buffer at its trunk node, from which its tree
# is built. A tap's second buffer is the root of that tap's group.

set clock_net [[$block findBTerm $clock_port] getNet]

# Trunk nodes: the net that each node buffer drives and where it stands
set nodes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_tap_root_(\d)$} $name -> tap]} {
    set node tap_$tap
  } elseif {![regexp {^clk_trunk_(root|quarter_\d|eighth_\d)$} $name -> node]} {
    continue
  }
  dict set nodes $node [list [$inst getBBox] [[$inst findITerm Y] getNet] \
      [row_at [microns [[$inst getBBox] yMin]]]]
}
if {[dict size $nodes] != 15} {
  error "found [dict size $nodes] trunk nodes, expected 15"
}

# Sinks by unit
# Synthesis puts the clock gates that it infers at the top of the hierarchy,
# so a gate goes with the unit of the registers that it clocks.
proc unit_of {inst} {
  if {[regexp {^([^.]+)\.} [$inst getName] -> unit]} {
    return $unit
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return prc_top
  }
  set counts [dict create]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      dict incr counts [unit_of [$iterm getInst]]
    }
  }
  set best prc_top
  dict for {unit count} $counts {
    if {$best eq "prc_top" || $count > [dict get $counts $best]} {
      set best $unit
    }
  }
  return $best
}

set units [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} {
    continue
  }
  dict lappend units [unit_of $inst] $iterm
}

proc node_x {node} {
  microns [[lindex [dict get $::nodes $node] 0] xCenter]
}
# GROUPS
# A unit's entry names its node, and after a colon its tree where that is
# not the node's own.
set group_node [dict create]
set group_units [dict create]
set group_sinks [dict create]
dict for {unit iterms} $units {
  if {![dict exists $local_tree_node $unit]} {
    error "unit $unit has no trunk node in the settings"
  }
  lassign [split [dict get $local_tree_node $unit] :] node group
  if {$group eq ""} {
    set group $node
  }
  if {![dict exists $nodes $node]} {
    error "unit $unit: no trunk node $node"
  }
  dict set group_node $group $node
  dict lappend group_units $group $unit
  dict set group_sinks $group [concat [expr {[dict exists $group_sinks $group] ? [dict get $group_sinks $group] : {}}] $iterms]
}

# ROOT BUFFERS AND NETS
# A tap's group hangs from the tap's second buffer. Every other group gets a
# buffer of the taps' size beside its node buffer.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set local_nets {}
$clock_net setDoNotTouch 0
dict for {group node} $group_node {
  lassign [dict get $nodes $node] box node_net row
  if {[string match tap_* $group]} {
    set net $node_net
  } else {
    set buffer [place_trunk_cell clk_local_$group [dict get $trunk_buffer tap] [node_x $node] $row]
    $node_net setDoNotTouch 0
    [$buffer findITerm A] connect $node_net
    $node_net setDoNotTouch 1
    set net [odb::dbNet_create $block clknet_local_$group]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
  }
  foreach iterm [dict get $group_sinks $group] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend local_nets [$net getName]
  puts [format "LOCAL %-12s from %-10s %5d sinks of %s" $group $node [llength [dict get $group_sinks $group]] \
    [join [dict get $group_units $group] " "]]
}
$clock_net setDoNotTouch 1
if {[llength [$clock_net getITerms]] != 1} {
  error "the clock port still drives [expr {[llength [$clock_net getITerms]] - 1}] sinks besides the trunk"
}
