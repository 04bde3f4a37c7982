# CLUSTER CONTENTS
# Kind, count and the tie that holds its inputs. NAND, AND and the AOI and OAI
# gates sit on the high tie and the rest on the low one, which gives each tie
# about half of the cluster's inputs.
set spare_cluster {
  TIELOx1 1 -
  INVx1 2 low
  NAND2xp5 2 high
  NOR2xp33 2 low
  AOI21xp5 1 high
  OAI21xp5 1 high
  AOI22xp5 1 high
  XOR2xp5 1 low
  TIEHIx1 1 -
  BUFx2 1 low
  AND2x2 1 high
  OR2x2 1 low
  OAI22xp5 1 high
  XNOR2xp5 1 low
  SDFHx1 1 flop
}
# The first row of a cluster ends after the XOR, the second holds the rest.
set spare_first_row_end XOR2xp5

proc spare_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# FLAVOUR
# The threshold voltage that the level's logic uses most, by cell count.
proc spare_flavour {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set best ""
  dict for {vt count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $vt
    }
  }
  if {$best eq ""} {
    error "no standard cells to take the spares' flavour from"
  }
  return $best
}

# FREE SITES
# Fixed cells, macros with their halo and hard blockages are taken. Cells that
# are only placed are legalized around the spares later.
proc spare_taken_boxes {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_box_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
      return 0
    }
  }
  return 1
}

# The row that holds the span x0 to x1 at the height y, or NULL
proc spare_row {block x0 x1 y} {
  if {![info exists ::spare_rows]} {
    set ::spare_rows [dict create]
    foreach row [$block getRows] {
      dict lappend ::spare_rows [[$row getBBox] yMin] $row
    }
  }
  if {![dict exists $::spare_rows $y]} {
    return NULL
  }
  foreach row [dict get $::spare_rows $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# CLUSTER PLACEMENT
# A cluster takes two rows. The search goes outward from the wanted point to
# the nearest spot where both runs are on rows and clear of what is taken.
# Returns the cluster's box.
proc spare_widths {flavour} {
  set first 0
  set second 0
  set row first
  foreach {kind count tie} $::spare_cluster {
    set width [[[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavour] getWidth]
    incr $row [expr {$count * $width}]
    if {$kind eq $::spare_first_row_end} {
      set row second
    }
  }
  return [list $first $second]
}

proc spare_spot {block boxes flavour x y} {
  lassign [spare_widths $flavour] first second
  set width [expr {max($first, $second)}]
  set sample [lindex [$block getRows] 0]
  set site [[$sample getSite] getWidth]
  set height [[$sample getSite] getHeight]
  set origin_x [lindex [$sample getOrigin] 0]
  set origin_y [[$block getCoreArea] yMin]
  set row_wanted [expr {int(floor(($y - $origin_y) / double($height)))}]
  set site_wanted [expr {int(round(($x - $width / 2.0 - $origin_x) / double($site)))}]
  set per_row [expr {max(1, $height / $site)}]

  # Only what lies within reach of the point is looked at.
  set reach [spare_dbu 20]
  set near {}
  foreach box $boxes {
    lassign $box a b c d
    if {$c > $x - $reach && $a < $x + $reach && $d > $y - $reach && $b < $y + $reach} {
      lappend near $box
    }
  }

  # Rings of one row height, nearest first within a ring
  for {set ring 0} {$ring < 60} {incr ring} {
    set candidates {}
    for {set rows [expr {-$ring}]} {$rows <= $ring} {incr rows} {
      for {set steps [expr {-$ring * $per_row}]} {$steps <= $ring * $per_row} {incr steps} {
        if {abs($rows) < $ring && abs($steps) < $ring * $per_row} {
          continue
        }
        set distance [expr {hypot($rows * $height, $steps * $site)}]
        lappend candidates [list $distance $rows $steps]
      }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance rows steps
      set y0 [expr {$origin_y + ($row_wanted + $rows) * $height}]
      set x0 [expr {$origin_x + ($site_wanted + $steps) * $site}]
      if {![spare_box_free $near $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $height}]]} {
        continue
      }
      if {[spare_row $block $x0 [expr {$x0 + $first}] $y0] eq "NULL"} {
        continue
      }
      if {[spare_row $block $x0 [expr {$x0 + $second}] [expr {$y0 + $height}]] eq "NULL"} {
        continue
      }
      return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + 2 * $height}]]
    }
  }
  error [format "no free spot for a spare cluster near %.2f %.2f um" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CLUSTER
# Creates the cluster's cells in its box, ties every gate input and the
# flop's D, and hangs the flop on the clock net and the scan enable net. The
# stitcher later puts the flop on a chain.
proc spare_cluster_create {block name box flavour clock_net enable_net} {
  lassign $box x0 y0 x1 y1
  set height [expr {($y1 - $y0) / 2}]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set x $x0
  set y $y0
  set cells {}
  foreach {kind count tie} $::spare_cluster {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no cell ${kind}_ASAP7_75t_$flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]_$index]
      set row [spare_row $block $x [expr {$x + [$master getWidth]}] $y]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      switch -- $tie {
        - {
          [$inst findITerm [expr {$kind eq "TIELOx1" ? "L" : "H"}]] connect [expr {$kind eq "TIELOx1" ? $low : $high}]
          $inst setDoNotTouch 1
        }
        flop {
          [$inst findITerm D] connect $low
          if {$clock_net ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
          }
          [$inst findITerm SE] connect $enable_net
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [expr {$tie eq "low" ? $low : $high}]
            }
          }
          $inst setDoNotTouch 1
        }
      }
      lappend cells $inst
    }
    if {$kind eq $::spare_first_row_end} {
      set x $x0
      set y [expr {$y0 + $height}]
    }
  }
  return $cells
}

# The scan enable net that the level's scan flops share
proc spare_enable_net {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL"} {
        dict incr counts [$net getName]
      }
    }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "no scan flop with a scan enable"
  }
  return [$block findNet $best]
}

# PLAN FILE
# One line a cluster: name, role, box in um, flavour. The placed-design check
# reads it.
proc spare_plan_line {name role box flavour} {
  lassign $box x0 y0 x1 y1
  return [format "cluster %s %s %.3f %.3f %.3f %.3f %s" $name $role [ord::dbu_to_microns $x0] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $flavour]
}
