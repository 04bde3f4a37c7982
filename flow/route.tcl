source [file join [file dirname [info script]] common.tcl]

load_built_stage shift_hold
set_dont_use [setting placement.dont_use]
set_wire_rc -clock -layer [setting clock.wire_layer]
set_routing_layers -clock [setting routing.clock_layers]
set_global_routing_layer_adjustment [setting placement.min_routing_layer]-[setting placement.max_routing_layer] \
  [setting routing.adjustment]
set reports $build/reports
file mkdir $reports

# GLOBAL ROUTE
# A route that ends with overflow stops here, before the detailed route. The
# only overflow let through is one that the router finds within the share of
# tracks that the layer adjustment keeps back, on at most reserve_overflow
# gcell edges, where every track that it takes is free.
proc route_globally {report} {
  tee -file $report [list global_route -verbose]
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
    error "no congestion table in $report"
  }
  if {$overflow == 0} {
    puts "global route overflow: none"
    return
  }
  if {[regexp {GRT-9010\] (\d+) gcell edges? exceeds? the adjusted capacity by (\d+) tracks?; all have free tracks} $text -> edges tracks]
      && $tracks == $overflow && $edges <= [setting routing.reserve_overflow]} {
    puts "global route overflow: $overflow tracks on $edges gcell edges, within the tracks kept back"
    return
  }
  error "global route ends with an overflow of $overflow tracks"
}

route_globally $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin [setting routing.setup_margin]
repair_timing -hold -hold_margin [setting clock.hold_margin]
detailed_placement
check_placement -verbose
route_globally $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# ANTENNAS
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna violations on global routes: $antennas"

# FILL
# The rows are filled before detailed routing, so that the router sees the
# cells' metal and no cell comes in under a finished wire.
filler_placement [setting routing.fill_cells]
global_connect
check_placement -verbose

# V1 CLEARANCE AT THE GRID
# The kit asks 30 nm between the corners of two V1 cuts, a rule that the
# technology LEF does not give the router. The grid's V1 arrays that come that
# close to a cell's own V1 are taken out, since their rail has a stack in each
# M5 strap. The others get keepouts that hold the router's vias off them, and
# the keepouts are removed once the wires are down.
proc grid_v1_vias {block} {
  set vias {}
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
        if {[[$via getBottomLayer] getName] eq "M1"} {
          lappend vias $sbox
        }
      }
    }
  }
  return $vias
}

proc v1_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "V1"} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach shape [$master getObstructions] {
    if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "V1"} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Cell V1 cuts in buckets of 1 um
proc cell_v1_cuts {block} {
  global cell_cuts
  array unset cell_cuts
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::master_cuts($name)]} {
      set ::master_cuts($name) [v1_boxes $master]
    }
    if {![llength $::master_cuts($name)]} {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    foreach box $::master_cuts($name) {
      set rect [odb::Rect {*}$box]
      $transform apply $rect
      set cut [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend cell_cuts([expr {[$rect xMin] / 1000}],[expr {[$rect yMin] / 1000}]) $cut
    }
  }
}

proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

proc near_cell_cut {cut spacing} {
  global cell_cuts
  set column [expr {[lindex $cut 0] / 1000}]
  set row [expr {[lindex $cut 1] / 1000}]
  foreach x [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    foreach y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![info exists cell_cuts($x,$y)]} {
        continue
      }
      foreach other $cell_cuts($x,$y) {
        if {[box_distance $cut $other] < $spacing} {
          return 1
        }
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set corner_spacing [microns [setting routing.v1_corner_spacing]]
set bloat [expr {$corner_spacing - [microns [setting routing.v1_spacing]]}]
set v1_layer [[ord::get_db_tech] findLayer V1]
cell_v1_cuts $block
set removed 0
set keepouts {}
foreach sbox [grid_v1_vias $block] {
  set close 0
  foreach shape [$sbox getViaBoxes] {
    if {[[$shape getTechLayer] getName] eq "V1"
        && [near_cell_cut [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $corner_spacing]} {
      set close 1
      break
    }
  }
  if {$close} {
    odb::dbSBox_destroy $sbox
    incr removed
    continue
  }
  set box [$sbox getBox]
  lappend keepouts [odb::dbObstruction_create $block $v1_layer [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
    [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
}
puts "grid V1 arrays: $removed taken out beside cell cuts, [llength $keepouts] kept out of the router's way"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter [setting routing.end_iteration] -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# The router's own count, read back from a checking pass over the final wires
tee -quiet -variable checked [list detailed_route -check_only -output_drc $reports/route_drc_final.rpt]
puts -nonewline $checked
if {![regexp {Number of violations = (\d+)\.\s*$} [lindex [regexp -all -inline -line {^.*Number of violations = \d+\..*$} $checked] end] -> markers]} {
  error "the router's check gave no violation count"
}
puts "router violations: $markers"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations: $antennas"
set wiring [check_wiring]
puts "wiring faults: $wiring"

save_stage routed

# ROUTED TIMING
# The database is saved first, because extraction drops the router's patches.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
report_stage routed
if {$markers || $antennas} {
  error "$markers router violations and $antennas antenna violations remain"
}
