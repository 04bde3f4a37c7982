source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

load_stage global_place
set block [ord::get_db_block]
set core [$block getCoreArea]
set flavour [spare_flavour $block]
set boxes [spare_taken_boxes $block [microns [setting floorplan.macro_halo]]]
set clock_net [[$block findBTerm [setting clock.port]] getNet]
set enable_net [spare_enable_net $block]
set plan {}

# GRID UNDER THE MACRO ROW
set row_low [$core yMax]
foreach inst [macros] {
  set row_low [expr {min($row_low, [[$inst getBBox] yMin])}]
}
set logic_top [expr {$row_low - [microns [setting floorplan.macro_halo]]}]
lassign [setting spares.grid] columns rows
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {$logic_top - [$core yMin]}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $width / $columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * $height / $rows}]
    set name spare_grid_$row$column
    set box [spare_spot $block $boxes $flavour $x $y]
    spare_cluster_create $block $name $box $flavour $clock_net $enable_net
    lappend boxes $box
    lappend plan [spare_plan_line $name grid $box $flavour]
  }
}

# ISLAND AT THE CONVERSION REGISTERS
# Each group of conversion registers gets as many clusters as hold twice
# every kind of cell that the change needs at that group.
proc island_clusters {change} {
  set clusters 0
  foreach {kind count} $change {
    set index [lsearch -exact $::spare_cluster $kind]
    if {$index < 0} {
      error "the change's $kind is not in a cluster"
    }
    set clusters [expr {max($clusters, int(ceil(2.0 * $count / [lindex $::spare_cluster [expr {$index + 1}]])))}]
  }
  return $clusters
}

foreach {group pattern} [setting spares.island_registers] {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend xs [[$inst getBBox] xCenter]
      lappend ys [[$inst getBBox] yCenter]
    }
  }
  if {[llength $xs] == 0} {
    error "no registers match $pattern"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set count [island_clusters [setting spares.island_change_$group]]
  puts [format "island %s: %d registers about %.2f %.2f um, %d clusters" $group [llength $xs] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count]
  for {set index 0} {$index < $count} {incr index} {
    set name spare_${group}_$index
    set box [spare_spot $block $boxes $flavour $x $y]
    spare_cluster_create $block $name $box $flavour $clock_net $enable_net
    lappend boxes $box
    lappend plan [spare_plan_line $name $group $box $flavour]
  }
}

# PLAN AND SCAN CELLS
save_stage spares
set handle [open $build/spares/spares.txt w]
puts $handle "flavour $flavour"
foreach {group pattern} [setting spares.island_registers] {
  puts $handle "island_registers $group $pattern"
  puts $handle "island_change $group [setting spares.island_change_$group]"
}
puts $handle [join $plan \n]
close $handle
write_scan_cells $build/spares/scan_cells.txt
puts "spares: [llength $plan] clusters of the $flavour flavour"
