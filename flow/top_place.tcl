source [file join [file dirname [info script]] top_read.tcl]
read_libraries
read_db $build/scan/prc_top.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# FLOORPLAN AS BUILT
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $slice_master} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
  error "expected $slice_count slices, found [llength $slices]"
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set slice_bottom [microns [[[$block findInst u_slice0] getBBox] yMin]]
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $slice_bottom} {
    set spine_bottom [expr {min($spine_bottom, [microns [$box yMin]])}]
    set spine_top [expr {max($spine_top, [microns [$box yMax]])}]
  }
}
set spine_height [expr {$spine_top - $spine_bottom}]
set middle [expr {$die_width / 2.0}]

proc slice_center {n} {
  return [microns [[[$::block findInst u_slice$n] getBBox] xCenter]]
}

proc channel_center {n} {
  set left [[[$::block findInst u_slice$n] getBBox] xMax]
  set right [[[$::block findInst u_slice[expr {$n + 1}]] getBBox] xMin]
  return [microns [expr {($left + $right) / 2}]]
}

# UNIT AND STAGE BOXES
# The tree stages are held in boxes of their own. Only the registers keep their
# module's name after synthesis, so each box also takes the logic in the fan-in
# cones of its registers, up to other registers, ports and the slices.
set boxes [dict create]
set claimed [dict create]

proc registers_of {prefix} {
  set members {}
  foreach inst [$::block getInsts] {
    if {[string match "$prefix.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no registers found for $prefix"
  }
  return $members
}

proc with_fan_in {registers} {
  global claimed
  set members $registers
  set stack $registers
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lreplace $stack end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # A clock gate belongs with the registers that it clocks.
      set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || ([$master isSequential] && !$clock_pin) || [dict exists $claimed [$source getName]]} {
          continue
        }
        dict set claimed [$source getName] 1
        lappend members $source
        lappend stack $source
      }
    }
  }
  return $members
}

proc box_width {members height} {
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [microns [microns [[$inst getMaster] getArea]]]}]
  }
  return [expr {max($::box_least_width, $area / $::box_density / $height)}]
}

proc hold_in_box {name type members x0 y0 x1 y1} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "BOX %-16s %5d cells in x %.1f to %.1f, y %.1f to %.1f um" $name [llength $members] $x0 $x1 $y0 $y1]
}

# The ingress, the scheduler and the inversion engine are left to the placer.
# A box that kept the ingress at the west end crowded every horizontal track
# at its east edge, which the 400 read lines of its queues cross to reach the
# scheduler's selection logic. Boxes for the scheduler and the engine beside
# the roots crowded the routes more than the 480-bit inverse bus between them.

# Leaf stages go under their slice, the first adders under the channel between
# their two slices, quarter stages at the quarter points and roots in the middle.
set bands [dict create \
  upper  [list [expr {$spine_top - $spine_height / 3.0}] $spine_top] \
  middle [list [expr {$spine_bottom + $spine_height / 3.0}] [expr {$spine_top - $spine_height / 3.0}]] \
  lower  [list $spine_bottom [expr {$spine_bottom + $spine_height / 3.0}]]]

set stages {}
for {set j 0} {$j < 4} {incr j} {
  lappend stages u_gram_add_l1_$j [channel_center [expr {2 * $j}]] upper
}
lappend stages u_bc_west [expr {$die_width / 4.0}] middle
lappend stages u_bc_east [expr {3.0 * $die_width / 4.0}] middle
lappend stages u_gram_add_l2_0 [expr {$die_width / 4.0}] lower
lappend stages u_gram_add_l2_1 [expr {3.0 * $die_width / 4.0}] lower
lappend stages u_bc_root $middle middle
lappend stages u_gram_add_l3 $middle lower

foreach {stage x band} $stages {
  set registers [registers_of $stage]
  set members [with_fan_in $registers]
  lassign [dict get $bands $band] y0 y1
  set width [box_width $members [expr {$y1 - $y0}]]
  hold_in_box $stage $box_type $members [expr {$x - $width / 2.0}] $y0 [expr {$x + $width / 2.0}] $y1
  dict set boxes $stage $registers
}

# REGISTERS AT THE SLICE PINS
# The slice's port budgets assume that each leaf broadcast register sits at
# most 40 um to the side of the slice pin that it drives and 20 um below it,
# and that each Gram partial register sits right under the Gram pins. Each
# group gets the box that keeps all of its registers within that reach of
# their pins, so the box is the overlap of the reaches.
# The pin that a register drives or takes, through the inverter that the scan
# flop's inverted output brings and any buffer.
proc slice_pin_of {register {depth 0}} {
  foreach iterm [$register getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] eq $::slice_master} {
        return $other
      }
      if {$depth < 2 && $inst ne $register && [$iterm getIoType] eq "OUTPUT"
          && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        set found [slice_pin_of $inst [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc pin_x {iterm} {
  return [microns [[$iterm getBBox] xCenter]]
}

# Either every register within reach of its own pin (the overlap of the
# reaches), or the span of the pins with a margin on each side.
proc box_at_pins {name registers pins mode side below} {
  global slice_bottom spine_bottom spine_top
  set xs [lmap pin $pins { pin_x $pin }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  if {$mode eq "reach"} {
    lassign [list [expr {$high - $side}] [expr {$low + $side}]] x0 x1
  } else {
    lassign [list [expr {$low - $side}] [expr {$high + $side}]] x0 x1
  }
  set y1 [expr {min($spine_top, $slice_bottom)}]
  set y0 [expr {max($spine_bottom, $y1 - min($below, $::pin_box_height))}]
  set members [with_fan_in $registers]
  set width [box_width $members [expr {$y1 - $y0}]]
  if {$x1 - $x0 < $width} {
    error "$name: the pins leave [format %.1f [expr {$x1 - $x0}]] um, the cells need [format %.1f $width] um"
  }
  # The placer keeps every other cell out of a box, so the box is only a few
  # rows tall, right under the slice. A leaf box spans the whole reach, so that
  # each register can stand near its own pin. A Gram box is only as wide as
  # its cells need, under the middle of its pins: spread out, its registers
  # got a buffer below their clock gate, which then took the clock about
  # 50 ps before them and cut into the Gram valid's budget at the gate's enable.
  if {$mode ne "reach"} {
    set middle [expr {($low + $high) / 2.0}]
    set x0 [expr {min(max($x0, $middle - $width / 2.0), $x1 - $width)}]
    set x1 [expr {$x0 + $width}]
  }
  hold_in_box $name $::box_type $members $x0 $y0 $x1 $y1
  dict set ::boxes $name $registers
}

# Clock gates join the box of the registers that they clock.
proc flops_of {prefix} {
  lmap inst [registers_of $prefix] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [continue] : $inst}
  }
}

for {set n 0} {$n < $slice_count} {incr n} {
  set groups {bus {} inverse {}}
  set pins {bus {} inverse {}}
  foreach register [flops_of u_bc_leaf$n] {
    set pin [slice_pin_of $register]
    if {$pin eq "" || [[$pin getInst] getName] ne "u_slice$n"} {
      error "u_bc_leaf$n: [$register getName] drives no pin of u_slice$n"
    }
    set group [expr {[string match inv_* [[$pin getMTerm] getName]] ? "inverse" : "bus"}]
    dict lappend groups $group $register
    dict lappend pins $group $pin
  }
  dict for {group registers} $groups {
    box_at_pins u_bc_leaf${n}_$group $registers [dict get $pins $group] reach $leaf_reach_side $leaf_reach_below
  }

  # The valid register takes its pin through the reset gate.
  set registers [flops_of u_gram_reg$n]
  set pins {}
  foreach register $registers {
    set pin [slice_pin_of $register]
    if {$pin ne "" && [[$pin getInst] getName] eq "u_slice$n"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] < [llength $registers] - 1} {
    error "u_gram_reg$n: [llength $pins] of [llength $registers] registers take a pin of u_slice$n"
  }
  box_at_pins u_gram_reg$n $registers $pins span $gram_margin $gram_reach_below
}

# PORT BUFFERS
# The scan enable is held by case analysis, which the port buffering skips.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port -net_name scan_en_port

# The north band holds the buffers of the antenna outputs and nothing else.
set north_bottom 1e9
set north_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] > $slice_bottom} {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    set north_top [expr {max($north_top, [microns [$box yMax]])}]
  }
}
set antenna_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match ant* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend antenna_buffers [$iterm getInst]
    }
  }
}
hold_in_box north_band EXCLUSIVE $antenna_buffers $spine_bottom $north_bottom \
  [expr {$die_width - $spine_bottom}] $north_top

# COLUMNS UNDER THE M7 STRAPS
# The straps' via stacks down to the rails take a share of the horizontal
# tracks in every gcell that they cross, and the spine's last overflows were
# single tracks beside them. For global placement a partial blockage caps the
# cell density in a column under each strap that reaches the spine.
set strap_columns {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7" || [microns [$sbox yMin]] >= $spine_top} {
        continue
      }
      set x [microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
      lappend strap_columns [create_blockage -region [list [expr {$x - $strap_column_half}] $spine_bottom \
        [expr {$x + $strap_column_half}] $spine_top] -max_density $strap_column_density]
    }
  }
}
puts "columns under the M7 straps: [llength $strap_columns]"

source [file join [file dirname [info script]] top_trunk.tcl]

# GLOBAL PLACEMENT
# The placer's congestion estimate sees the same capacity as the global route.
dict for {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
# The placer's own repair passes would stay in the netlist (-keep_resize_below_overflow
# 0 leaves it alone): about 5,000 buffers sized for a placement still in
# motion, which the repair after legalization only partly took out again.
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1 \
  -routability_target_rc_metric $routability_target -keep_resize_below_overflow 0

foreach blockage $strap_columns {
  odb::dbBlockage_destroy $blockage
}

# Buffers that repair puts behind a register join its group, and the legalizer
# would then drag them into the register's box. The registers are placed by
# now, so the spine's boxes are taken away. The north band stays closed.
foreach name [dict keys $boxes] {
  odb::dbGroup_destroy [$block findGroup $name]
  odb::dbRegion_destroy [$block findRegion $name]
}

source [file join [file dirname [info script]] top_local_roots.tcl]

# Where the registers of each box ended up
set summary [open $reports/global_place_summary.txt w]
foreach name [dict keys $boxes] {
  set xs {}
  set ys {}
  foreach inst [dict get $boxes $name] {
    lassign [$inst getLocation] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  set line [format "placed %-16s x %.1f to %.1f, y %.1f to %.1f um" $name \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  puts $line
  puts $summary $line
}
close $summary

# SCAN CELLS
# The chains are ordered by where their flops have landed and by the net
# that clocks them.
file mkdir $build/global_place
set handle [open $build/global_place/scan_cells.txt w]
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

save_stage global_place
