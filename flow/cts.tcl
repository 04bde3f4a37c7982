source [file join [file dirname [info script]] common.tcl]

load_stage placed
set_dont_use [setting placement.dont_use]
set_wire_rc -clock -layer [setting clock.wire_layer]
set block [ord::get_db_block]

# MEMORY CLOCK GATES
# Each buffer's three macros are clocked through the buffer's own clock gate.
# The tree builder would hang the gates on its leaves, clocked with the
# registers, and the memories after them, so the gates are taken off the clock
# for the build. Each gate moves beside its macros first, below the middle one
# of their three clock pins, and the placement is legalized at the end of the
# stage.
set memory_pin [setting clock.memory_pin]
set root [[$block findBTerm [setting clock.port]] getNet]
set gate_pin [setting clock.memory_gate_pin]
set memory_gates [dict create]
foreach inst [macros] {
  set net [[$inst findITerm $memory_pin] getNet]
  set gate ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match [setting clock.memory_gate_cells] [[$gate getMaster] getName]]} {
    error "[$inst getName] is not clocked by a memory clock gate"
  }
  dict lappend memory_gates [$gate getName] $inst
}
set row_bottom ""
foreach inst [macros] {
  set y [[$inst getBBox] yMin]
  if {$row_bottom eq "" || $y < $row_bottom} {
    set row_bottom $y
  }
}
set row_height [microns [setting floorplan.row_height]]
set site_width [microns [setting floorplan.site_width]]
set gate_y [expr {($row_bottom - [microns [setting floorplan.macro_halo]]) / $row_height * $row_height - 2 * $row_height}]
foreach {instance cell} [setting clock.memory_gate_far] {
  if {![dict exists $memory_gates $instance]} {
    error "clock.memory_gate_far names $instance, which is no memory clock gate"
  }
}
dict for {name loads} $memory_gates {
  set gate [$block findInst $name]
  set xs {}
  foreach inst $loads {
    lappend xs [[[$inst findITerm $memory_pin] getBBox] xCenter]
  }
  set xs [lsort -integer $xs]
  set x [expr {[lindex $xs [expr {[llength $xs] / 2}]] / $site_width * $site_width}]
  set master [setting clock.memory_gate]
  foreach {instance cell} [setting clock.memory_gate_far] {
    if {$instance eq $name} {
      set master $cell
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
  $gate setLocation $x $gate_y
  $gate setPlacementStatus PLACED
  [$gate findITerm $gate_pin] disconnect
  puts "$name drives [llength $loads] macros, placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $gate_y]"
}

# CLOCK TREE
clock_tree_synthesis -max_skew [setting clock.max_skew] -buf_list [setting clock.buffers] \
  -root_buf [setting clock.root_buffer] -apply_ndr [setting clock.ndr]

# Each gate hangs on the ungated tree from the nearest net at a set depth,
# one level above the branch that clocked the memories in release 2.1, and
# each macro below its gate on a buffer of its own. A macro's pin lies 40 um
# up the pin channel, and a leaf would clock it 200 ps late; from the shallow
# tap the macros come in ahead of the registers, which spares hold buffers on
# their inputs.
proc tree_nets {root depth} {
  set level [list $root]
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
  }
  return $level
}

proc driver_box {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getBBox]
  }
  return ""
}

set candidates [tree_nets $root [setting clock.memory_gate_depth]]
if {![llength $candidates]} {
  error "the clock tree has no net at depth [setting clock.memory_gate_depth]"
}
dict for {name loads} $memory_gates {
  set gate [$block findInst $name]
  set box [$gate getBBox]
  set best ""
  foreach net $candidates {
    set driver [driver_box $net]
    set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$gate findITerm $gate_pin] connect $best
  puts "$name clocked from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

dict for {name loads} $memory_gates {
  foreach inst $loads {
    insert_buffer -load_pins [get_pins [$inst getName]/$memory_pin] -buffer_cell [setting clock.memory_buffer] \
      -buffer_name memory_clock -net_name memory_clock
  }
}

# PORT BUDGETS AFTER THE TREE
# The constraints measure the port delays from the mean clock arrival, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock [setting clock.port]

# SETUP AND HOLD REPAIR
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting clock.setup_margin]
repair_timing -hold -hold_margin [setting clock.hold_margin]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage cts
report_stage cts
report_clock_skew
