source [file join [file dirname [info script]] common.tcl]
read_settings $::env(ECO_SETTINGS)

load_built_stage start
source $build/patch/cones.tcl
source $build/patch/exceptions.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# START PLACES
# Every cell's place is kept, so that a move outside the change shows at the end.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient]]
}

# FILL OUT OF THE WAY
# The fill is kept by name and place and put back where no new cell lands, so
# that the rest of the rows stays as it was.
set fill_patterns [setting routing.fill_cells]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach pattern $fill_patterns {
    if {[string match $pattern [$master getName]]} {
      set box [$inst getBBox]
      lappend fillers [list [$inst getName] $master {*}[$inst getOrigin] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax]]
      break
    }
  }
}
remove_fillers
global_route -start_incremental

# CONE LEAVES
set leaf_nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name register pin
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register in the closed database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$register/$pin drives no net"
  }
  dict set leaf_nets $name $net
}

# NEW CELLS AND NETS
set new_nets [dict create]
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the database already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

proc cone_net {target} {
  lassign $target kind name
  if {$kind eq "new"} {
    return [dict get $::new_nets $name]
  }
  return [dict get $::leaf_nets $name]
}

set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is in the database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin target} $connections {
    [$inst findITerm $pin] connect [cone_net $target]
  }
  lappend new_cells $inst
}

# REGISTER INPUTS
# The registers stay as they are, scan pins and chain order included. Only
# their D inputs move to the new cones.
set old_nets {}
foreach root $eco_roots {
  lassign $root register pin target
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "no register $register in the closed database"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [cone_net $target]
}

# DEAD GATES
# Gates whose outputs no longer reach a load go, back to the registers. Nets
# that lose a load on the way are rerouted with the new ones.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set sequential [setting eco.sequential]
set removed {}
set shortened {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[loads $net]} {
    lappend shortened $name
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    set keep [expr {[$inst isDoNotTouch] || [$master getType] ne "CORE"}]
    foreach pattern $sequential {
      if {[string match $pattern [$master getName]]} {
        set keep 1
      }
    }
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      if {[$iterm isOutputSignal] && $output ne "NULL" && $output ne $net && [loads $output]} {
        set keep 1
      }
    }
    if {$keep} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] dead gates removed"

# REMOVED AGAINST THE DERIVED SET
# The sign-off's frozen check excepts the derived set, so a cell taken out
# beyond it stops the stage before any database is written.
set outside {}
foreach name $removed {
  if {$name ni $eco_exceptions} {
    lappend outside $name
  }
}
set spared {}
foreach name $eco_exceptions {
  if {$name ni $removed} {
    lappend spared $name
  }
}
puts "dead gates: [llength $removed] removed, [llength $eco_exceptions] in the derived set"

# A derived cell left in place is named only. Sign-off fails it as an
# exception that matches no change.
if {[llength $spared]} {
  puts "derived but still in place: [lrange [lsort -dictionary $spared] 0 9]"
}
if {[llength $outside]} {
  error "[llength $outside] removed cells are outside the derived set: [lrange [lsort -dictionary $outside] 0 9]"
}

# FIRST PLACES
# Each new cell starts at the mean place of the cells that it shares nets
# with, which puts it among the output stage's registers.
set placed_new [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst || !([dict exists $start_places $name] || [dict exists $placed_new $name])} {
          continue
        }
        set box [$neighbour getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed_new [$inst getName] 1
    }
  }
}
if {[dict size $placed_new] != [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $placed_new]}] new cells share no net with a placed cell"
}

# LEGALIZATION
# Every other cell is locked, so that only the new ones move, and set back to
# placed once repair is done, as the start had it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# SETUP REPAIR OF THE NEW PATHS
# The new logic comes from synthesis unsized. Repair may size, buffer and
# rebuild it on its own nets, while the closed database's cells and nets are
# held, the cone leaves among them. Repair would otherwise pad a scan path
# elsewhere in the slice for hold.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $placed_new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set_dont_use [setting placement.dont_use]
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting eco.setup_margin] -skip_last_gasp
detailed_placement
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Repair adds buffers and may replace cells, so the new cells are counted again.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend new_cells $inst
  }
}

# FILL BACK
set new_spans [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
foreach filler $fillers {
  lassign $filler name master x y orient left bottom right
  set free 1
  if {[dict exists $new_spans $bottom]} {
    foreach span [dict get $new_spans $bottom] {
      if {[lindex $span 0] < $right && $left < [lindex $span 1]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setOrigin $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr kept
}
filler_placement -prefix [setting eco.fill_prefix] $fill_patterns
global_connect
check_placement -verbose
puts "fill: $kept of [llength $fillers] cells kept in place"

# MOVED CELLS
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [list {*}[$inst getOrigin] [$inst getOrient]] ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells of the closed database moved: [lrange $moved 0 9]"
}

# TIMING OF THE NEW PATHS
# Judged on placement estimates at the slow corner, before any wire is drawn.
proc report_new_paths {path} {
  tee -quiet -file $path [list report_checks -path_delay max -corner ss -to $::endpoints -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  tee -quiet -append -file $path [list report_checks -path_delay min -corner ff -to $::endpoints \
    -group_path_count 5 -digits 1]
  set slacks {}
  foreach {delay corner} {max ss min ff} {
    tee -quiet -variable text [list report_checks -path_delay $delay -corner $corner -to $::endpoints \
      -format slack_only -digits 1]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
      error "no $delay slack at corner $corner on the new paths"
    }
    lappend slacks $slack
  }
  return $slacks
}

set registers [get_cells [lmap root $eco_roots {lindex $root 0}]]
set endpoints [lsearch -all -inline -glob [lmap pin [get_pins -of_objects $registers] {get_full_name $pin}] */D]
estimate_parasitics -placement
lassign [report_new_paths $reports/eco_placed_paths.rpt] placed_setup placed_hold
puts "new paths after placement: setup ss $placed_setup ps, hold ff $placed_hold ps"
report_stage eco_placed
if {$placed_setup < [setting eco.setup_margin] || $placed_hold < 0} {
  error "the new paths keep $placed_setup ps of setup and $placed_hold ps of hold, against [setting eco.setup_margin] and 0"
}

# INCREMENTAL GLOBAL ROUTE
set touched [dict create]
foreach net [concat [dict values $new_nets] [dict values $leaf_nets]] {
  dict set touched [$net getName] $net
}
foreach name $shortened {
  dict set touched $name [$block findNet $name]
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# V1 CLEARANCE AT THE GRID
# As in the routing stage: grid V1 arrays within the kit's corner spacing of
# a new cell's own V1 go, and the rest get keepouts while the router works.
set cell_cuts {}
foreach inst $new_cells {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set master [$inst getMaster]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $shapes {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "V1"} {
      continue
    }
    set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    $transform apply $rect
    lappend cell_cuts [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

set corner_spacing [microns [setting routing.v1_corner_spacing]]
set bloat [expr {$corner_spacing - [microns [setting routing.v1_spacing]]}]
set v1_layer [[ord::get_db_tech] findLayer V1]
set removed_vias 0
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
      set close 0
      foreach shape [$sbox getViaBoxes] {
        if {[[$shape getTechLayer] getName] ne "V1"} {
          continue
        }
        foreach cut $cell_cuts {
          lassign $cut x0 y0 x1 y1
          set dx [expr {max(0, $x0 - [$shape xMax], [$shape xMin] - $x1)}]
          set dy [expr {max(0, $y0 - [$shape yMax], [$shape yMin] - $y1)}]
          if {hypot($dx, $dy) < $corner_spacing} {
            set close 1
          }
        }
      }
      if {$close} {
        odb::dbSBox_destroy $sbox
        incr removed_vias
        continue
      }
      set box [$sbox getBox]
      lappend keepouts [odb::dbObstruction_create $block $v1_layer [expr {[$box xMin] - $bloat}] \
        [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
    }
  }
}
puts "grid V1 arrays: $removed_vias taken out beside new cells, [llength $keepouts] kept out of the router's way"

# DETAILED ROUTE AND ANTENNAS
# Rerouted nets can break the antenna rule again. The kit has no diode cell,
# so the wires are bridged in metal and the router goes over them again.
set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter [setting routing.end_iteration] -verbose 1]
detailed_route {*}$route_args
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
for {set round 1} {$antennas && $round <= [setting eco.antenna_rounds]} {incr round} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "antenna round $round: $antennas violations"
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# The router's own count, read back from a checking pass over the final wires
tee -quiet -variable checked [list detailed_route -check_only -output_drc $reports/eco_route_drc_final.rpt]
puts -nonewline $checked
if {![regexp {Number of violations = (\d+)\.\s*$} [lindex [regexp -all -inline -line {^.*Number of violations = \d+\..*$} $checked] end] -> markers]} {
  error "the router's check gave no violation count"
}
set wiring [check_wiring]
puts "router violations: $markers"
puts "antenna violations: $antennas"
puts "wiring faults: $wiring"

save_stage routed

# ROUTED TIMING
# The database is saved first, because extraction drops the router's patches.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
lassign [report_new_paths $reports/eco_routed_paths.rpt] routed_setup routed_hold
puts "new paths after routing: setup ss $routed_setup ps, hold ff $routed_hold ps"
report_stage eco_routed

# SUMMARY
set handle [open $reports/eco_summary.txt w]
puts $handle "cells_added [llength $new_cells]"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_derived [llength $eco_exceptions]"
puts $handle "cells_moved [llength $moved]"
puts $handle "fill_kept $kept of [llength $fillers]"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "new_setup_ss_placed_ps $placed_setup"
puts $handle "new_hold_ff_placed_ps $placed_hold"
puts $handle "new_setup_ss_routed_ps $routed_setup"
puts $handle "new_hold_ff_routed_ps $routed_hold"
puts $handle "router_violations $markers"
puts $handle "antenna_violations $antennas"
puts $handle "wiring_faults $wiring"
puts $handle "removed [lsort $removed]"
close $handle

if {$markers || $antennas || $wiring} {
  error "$markers router violations, $antennas antenna violations and $wiring wiring faults remain"
}
