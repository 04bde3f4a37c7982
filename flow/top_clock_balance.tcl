# CLOCK BALANCE OF THE LOCAL TREES
# Each group's registers are to arrive with the slices' registers: the slice
# pins' arrival plus the insertion delay that the slice's timing view gives
# at the pins' slew, late derate included. A chain of delay cells right below
# each local root makes up the difference, so the taps and the slice pins
# stay as they are, and the root's whole tree moves with it.

proc view_insertion {slew} {
  set handle [open $::env(SLICE_LIB)]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no max_clock_tree_path in $::env(SLICE_LIB)"
  }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "no index of $template in $::env(SLICE_LIB)"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  set x0 [lindex $index [expr {$at - 1}]]
  set x1 [lindex $index $at]
  set y0 [lindex $values [expr {$at - 1}]]
  set y1 [lindex $values $at]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc local_root_net {group} {
  set name [expr {[string match tap_* $group] ? "clk_tap_root_[string range $group 4 end]" : "clk_local_$group"}]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no local root buffer $name"
  }
  return [list $inst [[$inst findITerm Y] getNet]]
}

proc group_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    dict lappend found [register_group [get_full_name $inst]] [get_property $pin arrival_max_rise]
  }
  dict map {group values} $found {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }
}

# One register of each group, to see a change at its root
proc group_probes {} {
  set found [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set group [register_group [get_full_name $inst]]
    if {![dict exists $found $group]} {
      dict set found $group $pin
    }
  }
  return $found
}

proc slice_target {} {
  set sum 0.0
  set count 0
  foreach name $::slice_names {
    set pin [get_pins $name/clk]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + \
      $::late_derate * [view_insertion [get_property $pin slew_max_rise]]}]
    incr count
  }
  expr {$sum / $count}
}

set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_names [$inst getName]
  }
}
set late_derate 1.05

proc report_balance {title} {
  set target [slice_target]
  set means [group_arrivals]
  puts [format "BALANCE %s: slice registers %.1f ps" $title $target]
  dict for {group mean} [lsort -stride 2 -index 0 $means] {
    puts [format "BALANCE %-12s %7.1f ps, %+6.1f ps from the slices" $group $mean [expr {$mean - $target}]]
  }
  return [list $target $means]
}

# The chain of a group, from its root down
proc delay_chain {group} {
  lassign [local_root_net $group] root net
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match clk_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# Cells go in right below the root, each driving the one put in before it.
# Returns the nets whose loads changed.
proc add_delay_cells {group count tag} {
  global block delay_cell
  lassign [local_root_net $group] root net
  lassign [$root getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $root} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster $delay_cell]
  $net setDoNotTouch 0
  set feed $net
  for {set n 0} {$n < $count} {incr n} {
    set cell [odb::dbInst_create $block $master clk_delay_${group}_${tag}_$n]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $feed
    set feed [odb::dbNet_create $block clknet_delay_${group}_${tag}_$n]
    $feed setSigType CLOCK
    [$cell findITerm Y] connect $feed
    $cell setDoNotTouch 1
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $feed
    $inst setDoNotTouch $guarded
  }
  $net setDoNotTouch 1
  return [list $net $feed]
}

# The cells right below the root go first, and the root takes over the
# loads of the last one taken out. Returns the nets whose loads changed.
proc remove_delay_cells {group count} {
  lassign [local_root_net $group] root net
  set chain [delay_chain $group]
  if {$count > [llength $chain]} {
    set count [llength $chain]
  }
  if {$count == 0} {
    return {}
  }
  set last [lindex $chain [expr {$count - 1}]]
  set out [[$last findITerm Y] getNet]
  set loads [lmap iterm [$out getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  $net setDoNotTouch 0
  foreach cell [lrange $chain 0 [expr {$count - 1}]] {
    set output [[$cell findITerm Y] getNet]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    if {$output ne $out} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $guarded
  }
  odb::dbNet_destroy $out
  $net setDoNotTouch 1
  return [list $net]
}
