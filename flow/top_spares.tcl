source [file join [file dirname [info script]] top_read.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
read_libraries
read_db $build/global_place/prc_top.odb
read_constraints

set block [ord::get_db_block]
set flavour [spare_flavour $block]
set boxes [spare_taken_boxes $block 0]
set enable_net [spare_enable_net $block]
set plan {}

# UNGATED LEAVES
# A spare flop hangs on the local tree of the nearest register that a local
# root clocks directly, so that it is a leaf of a balanced tree behind no gate.
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clk_(local_|tap_root_)} [[$iterm getInst] getName]]} {
      set box [$inst getBBox]
      lappend leaves [list [$box xCenter] [$box yCenter] [$clock getNet]]
    }
  }
}
if {[llength $leaves] == 0} {
  error "no register hangs directly on a local root"
}

proc nearest_leaf {box} {
  set best ""
  set distance 1e18
  foreach leaf $::leaves {
    lassign $leaf x y net
    set here [expr {hypot($x - [$box xCenter], $y - [$box yCenter])}]
    if {$here < $distance} {
      set distance $here
      set best $net
    }
  }
  return $best
}

proc add_cluster {name role x y} {
  global block boxes flavour enable_net plan
  set box [spare_spot $block $boxes $flavour $x $y]
  set cells [spare_cluster_create $block $name $box $flavour NULL $enable_net]
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      [$inst findITerm CLK] connect [nearest_leaf [$inst getBBox]]
    }
  }
  lappend boxes $box
  lappend plan [spare_plan_line $name $role $box $flavour]
}

# RISER COLUMNS
# Each tap's riser runs up the spine on M5 in a band of columns kept for it.
# Clusters stay out of that band, so that a later change on them routes clear
# of the trunk.
foreach inst [$block getInsts] {
  if {![regexp {^clk_trunk_riser_(\d+)$} [$inst getName] -> tap]} {
    continue
  }
  set x [[$inst getBBox] xCenter]
  set top_y [[[$block findInst clk_tap_pin_$tap] getBBox] yMax]
  set half [spare_dbu [expr {$trunk_band_height / 2.0}]]
  lappend boxes [list [expr {$x - $half}] [[$inst getBBox] yMin] [expr {$x + $half}] $top_y]
}

# ALONG THE SPINE
# One cluster every spare_spine_pitch um, in the middle row of the spine.
set slice_bottom [[[$block findInst u_slice0] getBBox] yMin]
set spine_low 1e18
set spine_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $slice_bottom} {
    set spine_low [expr {min($spine_low, [$box yMin])}]
    set spine_high [expr {max($spine_high, [$box yMax])}]
  }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set die_width [[$block getDieArea] xMax]
set pitch [spare_dbu $spare_spine_pitch]
set count [expr {int($die_width / $pitch)}]
for {set index 0} {$index < $count} {incr index} {
  add_cluster spare_spine_$index spine [expr {($index + 0.5) * $pitch}] $spine_middle
}

# BESIDE UNITS
foreach {role unit} $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend xs [[$inst getBBox] xCenter]
      lappend ys [[$inst getBBox] yCenter]
    }
  }
  if {[llength $xs] == 0} {
    error "no registers in $unit"
  }
  add_cluster spare_$role $role [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# PLAN AND SCAN CELLS
save_stage spares
set handle [open $build/spares/spares.txt w]
puts $handle "flavour $flavour"
puts $handle [join $plan \n]
close $handle

set handle [open $build/spares/scan_cells.txt w]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock [[$inst findITerm CLK] getNet]
    puts $handle "cell [$inst getName] [$box xCenter] [$box yCenter] [$clock getName]"
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $handle "port [$bterm getName] [$box xCenter] [$box yCenter]"
  }
}
close $handle
puts "spares: [llength $plan] clusters of the $flavour flavour"
