source [file join [file dirname [info script]] top_read.tcl]
read_libraries
read_verilog $::env(NETLIST)
link_design prc_top
read_constraints

set block [ord::get_db_block]

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# SLICE ROW
# The pitch is the slice width plus the smallest channel, rounded up to the M7
# strap pitch, so that every slice lands on the same straps.
set master [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
set slice_pitch [expr {ceil(($slice_width + $channel_least) / $strap_pitch - 1e-6) * $strap_pitch}]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > $channel_most + 1e-6} {
  error "a slice of $slice_width um leaves channels of $channel um at a pitch of $slice_pitch um"
}
set die_width [expr {$slice_count * $slice_pitch}]

# Slices sit on the M5 track grid, so that their pins line up with the top's tracks.
set slice_x0 [snap [expr {$channel / 2.0}] 0.048]

# ROWS AND HEIGHTS
set core_y0 [expr {$margin_rows * $row_height}]
set spine_top [expr {$core_y0 + $spine_rows * $row_height}]
set slice_y [expr {$spine_top + $gap_rows * $row_height}]
set slice_top [expr {$slice_y + $slice_height}]

# The north band holds the port buffers of the antenna buses.
set north_y0 [expr {$core_y0 + ceil(($slice_top + 0.5 - $core_y0) / $row_height) * $row_height}]
set north_top [expr {$north_y0 + $north_rows * $row_height}]
set die_height [expr {$north_top + $top_margin_rows * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_y0 [expr {$die_width - $core_margin_x}] $north_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rows stay only in the spine and the north band: the channels get no cells.
foreach row [$block getRows] {
  set y [microns [lindex [$row getOrigin] 1]]
  if {$y >= $spine_top - 1e-6 && $y < $north_y0 - 1e-6} {
    odb::dbRow_destroy $row
  }
}

# SLICES
for {set n 0} {$n < $slice_count} {incr n} {
  set x [expr {$slice_x0 + $n * $slice_pitch}]
  place_macro -macro_name u_slice$n -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst u_slice$n] setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tap_halo -halo_width_y $tap_halo

# POWER
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 straps are counted from the core's edge, and every slice sees them at
# the same place because the slice pitch is a multiple of their pitch.
set strap_offset [expr {$slice_x0 - $core_margin_x + $strap_first - $strap_width / 2.0}]
define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]

# The default via arrays between wide M6 and M7 put the V6 cuts too close, so
# the cut pitch is given.
define_pdn_grid -name slice_grid -macro -cells $slice_master -grid_over_boundary
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch [list $v6_cut_pitch $v6_cut_pitch]
pdngen

# SECOND STRAPS OVER THE SLICES
# Midway between the top's straps, each net gets a second M7 strap over every
# slice, with the same V6 arrays onto the slice's M6 pins. Over the memories the
# slice's landing points draw up to 1.9 mA each at SS, and with one strap per
# 12 um column the M7 alone dropped 19 mV from the chip's M8 straps to the
# slice's north edge. The second straps stop at the slice's edges, because in
# the spine their stacks down to M2 would take horizontal tracks from the
# buses. pdngen cuts the top's own straps where a macro grid has stripes on the
# same layer, so these are drawn here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set half_strap [expr {round($strap_width * $dbu / 2.0)}]
set slice_master_db [[ord::get_db] findMaster $slice_master]
set slice_width_dbu [$slice_master_db getWidth]
# pdngen takes the stripe offset as the strap's centre, so the top's VDD straps
# lie strap_first less half a width east of each slice's west edge.
set vdd_centre [expr {$strap_first - $strap_width / 2.0}]
set second_vss [expr {$vdd_centre + $strap_pitch / 4.0}]
set second_first [dict create VSS $second_vss VDD [expr {$second_vss + $strap_pitch / 2.0}]]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box_of [$inst getBBox]
    lappend slice_boxes [list [$box_of xMin] [$box_of yMin] [$box_of xMax] [$box_of yMax]]
  }
}
set second_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  # The landing array is one that pdngen put on a slice's M6 pin, not one of
  # the spine's stacks.
  set landing NULL
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL" || [[[$box getBlockVia] getBottomLayer] getName] ne "M6"} {
      continue
    }
    lassign [$box getViaXY] via_x via_y
    foreach slice_box $slice_boxes {
      lassign $slice_box sx0 sy0 sx1 sy1
      if {$via_x > $sx0 && $via_x < $sx1 && $via_y > $sy0 && $via_y < $sy1} {
        set landing [$box getBlockVia]
        break
      }
    }
    if {$landing ne "NULL"} {
      break
    }
  }
  if {$landing eq "NULL"} {
    error "no V6 array on $net_name to copy onto the second straps"
  }
  set pins {}
  foreach mpin [[$slice_master_db findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6" && [$shape xMin] <= 0 && [$shape xMax] >= $slice_width_dbu} {
        lappend pins [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "[$inst getName] is not in R0, which the second straps assume"
    }
    lassign [$inst getOrigin] x0 y0
    set y1 [expr {$y0 + [$slice_master_db getHeight]}]
    for {set x [expr {round([dict get $second_first $net_name] * $dbu)}]} \
        {$x + $half_strap <= $slice_width_dbu} {incr x [expr {round($strap_pitch * $dbu)}]} {
      odb::dbSBox_create $swire $m7 [expr {$x0 + $x - $half_strap}] $y0 [expr {$x0 + $x + $half_strap}] $y1 STRIPE
      foreach y $pins {
        odb::dbSBox_create $swire $landing [expr {$x0 + $x}] [expr {$y0 + $y}] STRIPE
      }
      incr second_count
    }
  }
}
puts [format "second M7 straps over the slices: %d" $second_count]

# ROUTING OVER THE SLICES
# The slice's abstract leaves gaps in its obstructions where its own wires are
# not, and the router would thread the top's wires through them. Only M7 may
# cross a slice, so M1 to M6 are blocked over it, but for the keep-clear
# rectangles that the abstract leaves at its pins. These lie beside the
# abstract in the slice's own coordinates, and each instance's orientation and
# origin carry them into the top.
proc to_top {inst box} {
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  $transform apply $box
  return $box
}

proc subtract_boxes {boxes holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend pieces $box
        continue
      }
      if {$hy0 > $y0} {
        lappend pieces [list $x0 $y0 $x1 $hy0]
      }
      if {$hy1 < $y1} {
        lappend pieces [list $x0 $hy1 $x1 $y1]
      }
      set low [expr {max($y0, $hy0)}]
      set high [expr {min($y1, $hy1)}]
      if {$hx0 > $x0} {
        lappend pieces [list $x0 $low $hx0 $high]
      }
      if {$hx1 < $x1} {
        lappend pieces [list $hx1 $low $x1 $high]
      }
    }
    set boxes $pieces
  }
  return $boxes
}

set keep_clear_file [file rootname $::env(SLICE_LEF)].keep_clear
if {![file exists $keep_clear_file]} {
  error "no keep-clear rectangles beside $::env(SLICE_LEF)"
}
set keep_clear [dict create]
set handle [open $keep_clear_file]
foreach line [split [read $handle] "\n"] {
  if {[string index $line 0] eq "#" || [llength $line] == 0} {
    continue
  }
  if {[llength $line] != 5} {
    error "$keep_clear_file: cannot read '$line'"
  }
  set box {}
  foreach value [lrange $line 1 end] {
    lappend box [ord::microns_to_dbu $value]
  }
  dict lappend keep_clear [lindex $line 0] $box
}
close $handle

set tech [ord::get_db_tech]
set blockages 0
foreach layer $slice_blocked_layers {
  set holes [expr {[dict exists $keep_clear $layer] ? [dict get $keep_clear $layer] : {}}]
  set boxes [subtract_boxes [list [list 0 0 [$master getWidth] [$master getHeight]]] $holes]
  for {set n 0} {$n < $slice_count} {incr n} {
    set inst [$block findInst u_slice$n]
    foreach box $boxes {
      set rect [to_top $inst [odb::Rect {*}$box]]
      odb::dbObstruction_create $block [$tech findLayer $layer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      incr blockages
    }
  }
}
puts "slice blockages: $blockages rectangles on $slice_blocked_layers"

# ANTENNA PINS
# Each antN_* pin continues the slice pin ant_* straight north to the die edge.
proc pin_box {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  return [to_top $inst [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]]
}

for {set n 0} {$n < $slice_count} {incr n} {
  set inst [$block findInst u_slice$n]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match ant_* $name]} {
      continue
    }
    set box [pin_box $inst $name]
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [microns [$box xCenter]]
    set width [microns [$box dx]]
    place_pin -pin_name ant$n[string range $name 3 end] -layer $layer \
      -location [list $x $die_height] -pin_size [list $width $pin_depth] -force_to_die_boundary
  }
}

# SOUTH PINS
proc south_pin {port x} {
  place_pin -pin_name $port -layer $::vertical_pin_layer -location [list $x 0] \
    -pin_size [list 0.024 $::pin_depth] -force_to_die_boundary
}

# Scan chain i of slice n continues the slice's own scan pins straight south.
for {set n 0} {$n < $slice_count} {incr n} {
  set inst [$block findInst u_slice$n]
  for {set i 0} {$i < 4} {incr i} {
    set chain [expr {4 * $n + $i}]
    south_pin "scan_in\[$chain\]" [microns [[pin_box $inst "scan_in\[$i\]"] xCenter]]
    south_pin "scan_out\[$chain\]" [microns [[pin_box $inst "scan_out\[$i\]"] xCenter]]
  }
}

# The top's own chains each serve one quarter of the spine.
for {set k 0} {$k < 4} {incr k} {
  set x [expr {(2 * $k + 1) * $die_width / 8.0}]
  south_pin "scan_in\[[expr {32 + $k}]\]" [expr {$x - 1.0}]
  south_pin "scan_out\[[expr {32 + $k}]\]" [expr {$x + 1.0}]
}

south_pin clk [expr {$die_width / 2.0}]
south_pin scan_en [expr {$die_width / 2.0 + 2.0}]

# WEST PINS
# Both streams, the status pulses and the reset enter the west end of the spine,
# alternating between M4 and M6.
set west_ports [list rst_n lyr_valid lyr_ready lyr_last]
for {set i 0} {$i < 64} {incr i} {
  lappend west_ports "lyr_data\[$i\]"
}
lappend west_ports coef_valid coef_ready coef_last
for {set i 0} {$i < 64} {incr i} {
  lappend west_ports "coef_data\[$i\]"
}
lappend west_ports sts_stale sts_error

set west_step [expr {($spine_top - $core_y0 - 1.0) / [llength $west_ports]}]
set index 0
foreach port $west_ports {
  set y [expr {$spine_top - 0.5 - $west_step * ($index + 0.5)}]
  if {$index % 2 == 0} {
    set layer M4
    set size [list $pin_depth 0.024]
    set y [expr {0.012 + [snap [expr {$y - 0.012}] 0.048]}]
  } else {
    set layer M6
    set size [list $pin_depth 0.032]
    set y [expr {0.016 + [snap [expr {$y - 0.016}] 0.064]}]
  }
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  incr index
}

# CHECKS
# Every antenna pin must stand exactly above its slice pin.
for {set n 0} {$n < $slice_count} {incr n} {
  set inst [$block findInst u_slice$n]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match ant_* $name]} {
      continue
    }
    set bterm [$block findBTerm ant$n[string range $name 3 end]]
    set offset [expr {[[$bterm getBBox] xCenter] - [[pin_box $inst $name] xCenter]}]
    if {$offset != 0} {
      error "[$bterm getName] stands [microns $offset] um off its slice pin"
    }
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

# RESULTS
file mkdir $build/reports
set summary [open $build/reports/floorplan_summary.txt w]
foreach line [list \
  [format "die %.3f x %.3f um" $die_width $die_height] \
  [format "slice %.3f x %.3f um, pitch %.1f um, channel %.3f um" $slice_width $slice_height $slice_pitch $channel] \
  [format "slice n at x %.3f + %.1f n um, y %.3f um" $slice_x0 $slice_pitch $slice_y] \
  [format "spine %d rows, y %.3f to %.3f um (%.3f um)" $spine_rows $core_y0 $spine_top [expr {$spine_top - $core_y0}]] \
  [format "north band %d rows, y %.3f to %.3f um" $north_rows $north_y0 $north_top] \
  [format "M7 straps %.3f um, %.1f um pitch for each net, VDD centres at x %.3f + %.1f k um" \
    $strap_width $strap_pitch [expr {$slice_x0 + $strap_first - $strap_width / 2.0}] $strap_pitch]] {
  puts $line
  puts $summary $line
}
close $summary

save_stage floorplan
