source [file join [file dirname [info script]] common.tcl]

load_built_stage start
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# START STATE
# Every cell's master, place and orientation, so that any change to the base
# layers stops the stage.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# CONVERSION REGISTERS
# For each component, the 31 input registers by bit and the output register
# of bit 0
set components {}
foreach {group pattern} [setting spares.island_registers] {
  if {![regexp {^(\w+)_(in|out)$} $group -> component side]} {
    error "group $group is neither an input nor an output group"
  }
  if {$component ni $components} {
    lappend components $component
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
      error "no bit in [$inst getName]"
    }
    dict set registers $component $side $bit $inst
  }
}
foreach component $components {
  foreach {side count} {in 31 out 16} {
    set found [expr {[dict exists $registers $component $side] ? [dict size [dict get $registers $component $side]] : 0}]
    if {$found != $count} {
      error "$component: $found $side registers, expected $count"
    }
  }
}

# TIMING OF THE CONVERSION PATHS
proc conversion_slacks {path} {
  set names {}
  foreach component $::components {
    dict for {bit inst} [dict get $::registers $component out] {
      lappend names [$inst getName]
    }
  }
  set pins [lsearch -all -inline -glob [lmap pin [get_pins -of_objects [get_cells $names]] {get_full_name $pin}] */D]
  tee -quiet -file $path [list report_checks -path_delay max -corner ss -to $pins -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  tee -quiet -append -file $path [list report_checks -path_delay min -corner ff -to $pins -group_path_count 5 -digits 1]
  set slacks {}
  foreach {delay corner} {max ss min ff} {
    tee -quiet -variable text [list report_checks -path_delay $delay -corner $corner -to $pins -format slack_only -digits 1]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
      error "no $delay slack at corner $corner on the conversion paths"
    }
    lappend slacks $slack
  }
  return $slacks
}

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
lassign [conversion_slacks $reports/metal_eco_before.rpt] before_setup before_hold
puts "conversion paths before: setup ss $before_setup ps, hold ff $before_hold ps"
global_route -start_incremental

# THE CHANGE IN GATES
# Bit 0 must rise where the rounded sum is -32768 or below, which is where
# the sum P at the input registers is at most -2^26 + 2^10: P[30] set, and
# either not all of P[29:26] set, or P[25:11] clear with P[10] clear or
# P[9:0] clear. The detect reads the input registers' QN outputs (nK is NOT
# P[K]), so that it is ready long before the rounded bits are, and is merged
# with P[30] at the input registers, so that one wire reaches the output
# registers. Bit 0's last inverter (input x) gives way to a NAND2, the only
# gate that the change puts on the rounding path. Each entry: name, kind, its
# inputs by pin.
proc change_gates {} {
  set gates {}
  for {set pair 0} {$pair < 5} {incr pair} {
    lappend gates [list low$pair NAND2xp5 [list A n[expr {2 * $pair}] B n[expr {2 * $pair + 1}]]]
  }
  lappend gates {low_four0 NOR2xp33 {A low0 B low1}}
  lappend gates {low_four1 NOR2xp33 {A low2 B low3}}
  lappend gates {low_eight NAND2xp5 {A low_four0 B low_four1}}
  lappend gates {low_clear NOR2xp33 {A low_eight B low4}}
  for {set pair 0} {$pair < 7} {incr pair} {
    lappend gates [list high$pair NAND2xp5 [list A n[expr {2 * $pair + 11}] B n[expr {2 * $pair + 12}]]]
  }
  lappend gates {high_four0 NOR2xp33 {A high0 B high1}}
  lappend gates {high_four1 NOR2xp33 {A high2 B high3}}
  lappend gates {high_four2 NOR2xp33 {A high4 B high5}}
  lappend gates {high_two INVx1 {A high6}}
  lappend gates {high_eight0 NAND2xp5 {A high_four0 B high_four1}}
  lappend gates {high_eight1 NAND2xp5 {A high_four2 B high_two}}
  lappend gates {high_fourteen NOR2xp33 {A high_eight0 B high_eight1}}
  lappend gates {high_clear AND2x2 {A high_fourteen B n25}}
  lappend gates {tail_set_n OAI21xp5 {A1 n10 A2 low_clear B high_clear}}
  lappend gates {top_pair0 NOR2xp33 {A n26 B n27}}
  lappend gates {top_pair1 NOR2xp33 {A n28 B n29}}
  lappend gates {top_set AND2x2 {A top_pair0 B top_pair1}}
  lappend gates {detect_part AND2x2 {A top_set B tail_set_n}}
  lappend gates {detect_n OR2x2 {A detect_part B n30}}
  lappend gates {bit0 NAND2xp5 {A detect_n B x}}
  return $gates
}

# FREE SPARES
# A spare gate is free while every input is on a tie cell of its cluster.
proc free_spare {inst} {
  if {![string match spare_* [$inst getName]] || ![$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_.*_(low|high)$} [$net getName]]} {
        return 0
      }
    }
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[free_spare $inst]} {
    dict lappend spares [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""] $inst
  }
}

proc take_nearest {kind x y} {
  if {![dict exists $::spares $kind] || [llength [dict get $::spares $kind]] == 0} {
    error "no free spare $kind left"
  }
  set best ""
  set distance 1e18
  foreach inst [dict get $::spares $kind] {
    set box [$inst getBBox]
    set here [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $inst
    }
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  return $best
}

proc net_point {net} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
  }
  if {$count == 0} {
    error "[$net getName] has no driver"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# MAPPING
# Gates are taken in order, each on the free spare of its kind nearest to the
# mean place of its inputs' drivers. The last one goes beside its register,
# since its weak output would otherwise drive the wire to the register.
set taken {}
set touched [dict create]
foreach component $components {
  set signals [dict create]
  for {set bit 0} {$bit < 31} {incr bit} {
    set net [[[dict get $registers $component in $bit] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "$component input bit $bit drives no net"
    }
    dict set signals n$bit $net
  }
  set output [dict get $registers $component out 0]
  set d_net [[$output findITerm D] getNet]
  set inverter ""
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
  if {$inverter eq "" || ![regexp {^INV} [[$inverter getMaster] getName]]} {
    error "$component bit 0 is not driven by an inverter"
  }
  dict set signals x [[$inverter findITerm A] getNet]

  foreach gate [change_gates] {
    lassign $gate name kind inputs
    set points {}
    foreach {pin signal} $inputs {
      lappend points [net_point [dict get $signals $signal]]
      dict set touched [[dict get $signals $signal] getName] [dict get $signals $signal]
    }
    if {$name eq "bit0"} {
      set box [$output getBBox]
      set points [list [list [$box xCenter] [$box yCenter]]]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set inst [take_nearest $kind $x $y]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
    }
    foreach {pin signal} $inputs {
      [$inst findITerm $pin] connect [dict get $signals $signal]
    }
    set net [odb::dbNet_create $block metal_eco_${component}_$name]
    [$inst findITerm Y] connect $net
    dict set signals $name $net
    dict set touched [$net getName] $net
    lappend taken [list $component $name [$inst getName] $kind]
  }

  # The register's bit 0 moves to the new value, and the inverter that drove
  # it stays in place, unread.
  set d [$output findITerm D]
  $d disconnect
  $d connect [dict get $signals bit0]
  dict set touched [$d_net getName] $d_net
}

# INCREMENTAL ROUTE
# Only the touched nets lose their wires: the new nets, the D nets that gain
# loads and the tie nets that lose them.
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The grid's V1 arrays get keepouts that hold the router's new vias off them,
# as in the routing stage.
set corner_spacing [microns [setting routing.v1_corner_spacing]]
set bloat [expr {$corner_spacing - [microns [setting routing.v1_spacing]]}]
set v1_layer [[ord::get_db_tech] findLayer V1]
set keepouts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      set box [$sbox getBox]
      lappend keepouts [odb::dbObstruction_create $block $v1_layer [expr {[$box xMin] - $bloat}] \
        [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
    }
  }
}

# Jumpers only: the kit has no diode cell, and no cell may be added.
set route_args [list -output_drc $reports/metal_eco_drc.rpt -droute_end_iter [setting routing.end_iteration] -verbose 1]
detailed_route {*}$route_args
set antennas [check_antennas -report_file $reports/metal_eco_antenna.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $reports/metal_eco_antenna.rpt]
  puts "antenna round $round: $antennas violations"
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

tee -quiet -variable checked [list detailed_route -check_only -output_drc $reports/metal_eco_drc_final.rpt]
puts -nonewline $checked
if {![regexp {Number of violations = (\d+)\.\s*$} [lindex [regexp -all -inline -line {^.*Number of violations = \d+\..*$} $checked] end] -> markers]} {
  error "the router's check gave no violation count"
}
set wiring [check_wiring]
puts "router violations: $markers"
puts "antenna violations: $antennas"
puts "wiring faults: $wiring"

# BASE LAYERS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
  } elseif {$now ne [dict get $start_cells $name]} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells] + [llength [lsearch -all $changed "* added"]]} {
  lappend changed "cells removed"
}
if {[llength $changed]} {
  error "[llength $changed] cells of the start differ: [lrange $changed 0 9]"
}

save_stage routed

# ROUTED TIMING
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
lassign [conversion_slacks $reports/metal_eco_after.rpt] after_setup after_hold
puts "conversion paths after: setup ss $after_setup ps, hold ff $after_hold ps"
report_stage metal_eco_routed

# SUMMARY
set handle [open $reports/metal_eco_summary.txt w]
puts $handle "conversion_setup_ss_before_ps $before_setup"
puts $handle "conversion_hold_ff_before_ps $before_hold"
puts $handle "conversion_setup_ss_after_ps $after_setup"
puts $handle "conversion_hold_ff_after_ps $after_hold"
puts $handle "nets_touched [dict size $touched]"
puts $handle "router_violations $markers"
puts $handle "antenna_violations $antennas"
puts $handle "wiring_faults $wiring"
foreach entry $taken {
  puts $handle "taken $entry"
}
foreach name [lsort [dict keys $touched]] {
  puts $handle "touched $name"
}
dict for {kind cells} $spares {
  foreach inst $cells {
    puts $handle "free $kind [$inst getName]"
  }
}
close $handle

if {$markers || $antennas || $wiring} {
  error "$markers router violations, $antennas antenna violations and $wiring wiring faults remain"
}
