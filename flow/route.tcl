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

# V1 CLEARANCE AT THE GRID
# The kit asks 30 nm between the corners of two V1 cuts, a rule that the
# technology LEF does not give the router. A cell whose own V1 comes that
# close to one of the grid's V1 arrays is moved a few sites along its row,
# before the rows are filled, where that clears every array. Where no free
# site does, the array is taken out, since its rail has a stack in each M5
# strap; but three arrays taken out in a row under flops and clock buffers
# left 8 um of rail without a via and broke the slice's drop limit. The
# arrays that stay get keepouts that hold the router's vias off them, and the
# keepouts are removed once the wires are down.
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
      set cut [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]]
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

# The cells whose V1 lies within spacing of a cut
proc near_cell_cut {cut spacing} {
  global cell_cuts
  set found {}
  set column [expr {[lindex $cut 0] / 1000}]
  set row [expr {[lindex $cut 1] / 1000}]
  foreach x [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    foreach y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![info exists cell_cuts($x,$y)]} {
        continue
      }
      foreach other $cell_cuts($x,$y) {
        if {[box_distance $cut [lrange $other 0 3]] < $spacing && [lindex $other 4] ni $found} {
          lappend found [lindex $other 4]
        }
      }
    }
  }
  return $found
}

# Grid V1 cuts in buckets of 1 um, and whether a box comes within spacing of one
proc grid_v1_cuts {vias} {
  global grid_cuts
  array unset grid_cuts
  foreach sbox $vias {
    foreach shape [$sbox getViaBoxes] {
      if {[[$shape getTechLayer] getName] eq "V1"} {
        lappend grid_cuts([expr {[$shape xMin] / 1000}],[expr {[$shape yMin] / 1000}]) \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc near_grid_cut {cut spacing} {
  global grid_cuts
  set column [expr {[lindex $cut 0] / 1000}]
  set row [expr {[lindex $cut 1] / 1000}]
  foreach x [list [expr {$column - 1}] $column [expr {$column + 1}]] {
    foreach y [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![info exists grid_cuts($x,$y)]} {
        continue
      }
      foreach other $grid_cuts($x,$y) {
        if {[box_distance $cut $other] < $spacing} {
          return 1
        }
      }
    }
  }
  return 0
}

# The cell's V1 cuts at a given origin
proc cuts_at {inst x y} {
  set cuts {}
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [list $x $y]
  foreach box $::master_cuts([[$inst getMaster] getName]) {
    set rect [odb::Rect {*}$box]
    $transform apply $rect
    lappend cuts [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $cuts
}

# Placed cells by row, for the free-site search
proc row_index {block} {
  global row_cells
  array unset row_cells
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
  }
}

proc move_cuts {inst old_x old_y new_x new_y} {
  global cell_cuts
  set name [$inst getName]
  foreach cut [cuts_at $inst $old_x $old_y] {
    set key [expr {[lindex $cut 0] / 1000}],[expr {[lindex $cut 1] / 1000}]
    set kept {}
    foreach entry $cell_cuts($key) {
      if {[lindex $entry 4] ne $name} {
        lappend kept $entry
      }
    }
    set cell_cuts($key) $kept
  }
  foreach cut [cuts_at $inst $new_x $new_y] {
    lappend cell_cuts([expr {[lindex $cut 0] / 1000}],[expr {[lindex $cut 1] / 1000}]) [list {*}$cut $name]
  }
}

# Moves a placed cell up to four sites along its row to the nearest origin
# where its box is free and none of its cuts comes near a grid cut. Returns
# whether it moved.
proc shift_off_grid {block inst spacing} {
  global row_cells
  if {[$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  lassign [$inst getLocation] x y
  lassign [$inst getOrigin] origin_x origin_y
  set box [$inst getBBox]
  set row [$box yMin]
  set width [expr {[$box xMax] - [$box xMin]}]
  set name [$inst getName]
  foreach step {1 -1 2 -2 3 -3 4 -4} {
    set left [expr {[$box xMin] + $step * $::site_width}]
    set right [expr {$left + $width}]
    set free 1
    foreach entry $row_cells($row) {
      lassign $entry other_left other_right other
      if {$other ne $name && $other_left < $right && $left < $other_right} {
        set free 0
        break
      }
    }
    if {!$free || [row_at $block $left $right $row] eq "NULL"} {
      continue
    }
    set new_x [expr {$x + $step * $::site_width}]
    set new_origin [expr {$origin_x + $step * $::site_width}]
    set clear 1
    foreach cut [cuts_at $inst $new_origin $origin_y] {
      if {[near_grid_cut $cut $spacing]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      continue
    }
    $inst setLocation $new_x $y
    move_cuts $inst $origin_x $origin_y $new_origin $origin_y
    set kept {}
    foreach entry $row_cells($row) {
      if {[lindex $entry 2] ne $name} {
        lappend kept $entry
      }
    }
    set row_cells($row) [concat $kept [list [list $left $right $name]]]
    return 1
  }
  return 0
}

proc row_at {block x0 x1 y} {
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
      return $row
    }
  }
  return NULL
}

set block [ord::get_db_block]
set corner_spacing [microns [setting routing.v1_corner_spacing]]
set bloat [expr {$corner_spacing - [microns [setting routing.v1_spacing]]}]
set v1_layer [[ord::get_db_tech] findLayer V1]
set site_width [microns [setting floorplan.site_width]]
cell_v1_cuts $block
row_index $block
set grid_vias [grid_v1_vias $block]
grid_v1_cuts $grid_vias
set removed 0
set moved {}
set keepouts {}
foreach sbox $grid_vias {
  set cells {}
  foreach shape [$sbox getViaBoxes] {
    if {[[$shape getTechLayer] getName] eq "V1"} {
      lappend cells {*}[near_cell_cut [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $corner_spacing]
    }
  }
  set close 0
  foreach name [lsort -unique $cells] {
    if {[shift_off_grid $block [$block findInst $name] $corner_spacing]} {
      lappend moved $name
    } else {
      set close 1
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
puts "grid V1 arrays: [llength $moved] cells moved off them, $removed taken out beside cell cuts, [llength $keepouts] kept out of the router's way"

# FILL
# The rows are filled before detailed routing, so that the router sees the
# cells' metal and no cell comes in under a finished wire.
filler_placement [setting routing.fill_cells]
global_connect
check_placement -verbose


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
