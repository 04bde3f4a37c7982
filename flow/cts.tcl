source [file join [file dirname [info script]] common.tcl]

load_stage placed
set_dont_use [setting placement.dont_use]
set_wire_rc -clock -layer [setting clock.wire_layer]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the memories a branch of their own, clocked well
# ahead of the flops, so their clock pins are taken off for the build.
set memory_pin [setting clock.memory_pin]
set root [[$block findBTerm [setting clock.port]] getNet]
foreach inst [macros] {
  [$inst findITerm $memory_pin] disconnect
}

# CLOCK TREE
clock_tree_synthesis -max_skew [setting clock.max_skew] -buf_list [setting clock.buffers] \
  -root_buf [setting clock.root_buffer] -apply_ndr [setting clock.ndr]

# Each memory hangs on the ungated tree through a buffer of its own, from the
# nearest net at a set depth. Its pin lies 40 um up the pin channel, and a
# leaf would clock it 200 ps late. From two levels down it comes in somewhat
# ahead of the registers, which spares hold buffers on its inputs.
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
  return ""
}

set candidates [tree_nets $root [setting clock.memory_depth]]
if {![llength $candidates]} {
  error "the clock tree has no net at depth [setting clock.memory_depth]"
}
foreach inst [macros] {
  set pin [$inst findITerm $memory_pin]
  set box [$pin getBBox]
  set best ""
  foreach net $candidates {
    set driver [driver_box $net]
    set distance [expr {abs([$driver xCenter] - [$box xCenter]) + abs([$driver yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  set name [$inst getName]
  insert_buffer -load_pins [get_pins $name/$memory_pin] -buffer_cell [setting clock.memory_buffer] \
    -buffer_name memory_clock -net_name memory_clock
  puts "$name clocked from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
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
