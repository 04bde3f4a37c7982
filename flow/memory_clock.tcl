source [file join [file dirname [info script]] common.tcl]

# CLOCK ARRIVAL AT THE MEMORIES
# The late rising arrival of the clock at each macro's clock pin, and the
# earliest, mean and latest at the registers' clock pins, on the final layout
# with its extracted parasitics (or a placed stage, MEMORY_CLOCK_STAGE, with
# estimated ones), at the corner that MEMORY_CLOCK_CORNER names
# (ss or ff), in a session of its own. The memories' inputs hold for 50 ps
# after their clock, so a macro clocked later than the registers that launch
# into it needs hold buffers on its inputs.
set corner $::env(MEMORY_CLOCK_CORNER)
if {$corner eq "ff"} {
  set ::env(LIB_FILES) $::env(FAST_LIB_FILES)
} elseif {$corner ne "ss"} {
  error "MEMORY_CLOCK_CORNER is ss or ff, not $corner"
}
set stage final
if {[info exists ::env(MEMORY_CLOCK_STAGE)]} {
  set stage $::env(MEMORY_CLOCK_STAGE)
}
load_built_stage $stage
if {$stage eq "final"} {
  read_spef $build/final/$top.spef
} else {
  set_wire_rc -clock -layer [setting clock.wire_layer]
  estimate_parasitics -placement
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6 || $value < -1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set out [open $build/$stage/memory_clock_$corner.txt w]
puts $out "# late clock arrival in ps after the clock port at $corner, stage $stage"
set memory_pin [setting clock.memory_pin]
set memories {}
foreach inst [macros] {
  lappend memories [$inst getName]
  puts $out [format "memory %s %.1f" [$inst getName] [arrival [get_pins [$inst getName]/$memory_pin]]]
}
set low ""
set high ""
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name [get_property $pin instance]] in $memories} {
    continue
  }
  set value [arrival $pin]
  set sum [expr {$sum + $value}]
  incr count
  if {$low eq "" || $value < $low} { set low $value }
  if {$high eq "" || $value > $high} { set high $value }
}
if {$count == 0} {
  error "no register clock pins"
}
puts $out [format "registers min %.1f mean %.1f max %.1f count %d" $low [expr {$sum / $count}] $high $count]
close $out
puts [exec cat $build/$stage/memory_clock_$corner.txt]
