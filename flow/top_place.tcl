source [file join [file dirname [info script]] top_read.tcl]
read_libraries
read_db $build/floorplan/prc_top.odb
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
# The ingress and the tree stages are held in boxes of their own. Only the
# registers keep their module's name after synthesis, so each box also takes
# the logic in the fan-in cones of its registers, up to other registers, ports
# and the slices.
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

# The ingress takes the west end of the spine, beside the stream pins. The
# scheduler and the inversion engine are left to the placer: boxes for them
# beside the roots crowded the routes more than the 480-bit inverse bus that
# now runs between them.
set registers [registers_of u_ingress]
set members [with_fan_in $registers]
set width [box_width $members $spine_height]
hold_in_box u_ingress $box_type $members $spine_bottom $spine_bottom [expr {$spine_bottom + $width}] $spine_top
dict set boxes u_ingress $registers

# Leaf stages go under their slice, the first adders under the channel between
# their two slices, quarter stages at the quarter points and roots in the middle.
set bands [dict create \
  upper  [list [expr {$spine_top - $spine_height / 3.0}] $spine_top] \
  middle [list [expr {$spine_bottom + $spine_height / 3.0}] [expr {$spine_top - $spine_height / 3.0}]] \
  lower  [list $spine_bottom [expr {$spine_bottom + $spine_height / 3.0}]]]

set stages {}
for {set n 0} {$n < 8} {incr n} {
  lappend stages u_bc_leaf$n [slice_center $n] upper
}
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

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# Buffers that repair puts behind a register join its group, and the legalizer
# would then drag them into the register's box. The registers are placed by
# now, so the spine's boxes are taken away. The north band stays closed.
foreach name [dict keys $boxes] {
  odb::dbGroup_destroy [$block findGroup $name]
  odb::dbRegion_destroy [$block findRegion $name]
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
tee -quiet -file $reports/placed_timing.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/placed_timing.rpt {report_tns -max -digits 1}
tee -quiet -append -file $reports/placed_timing.rpt {report_worst_slack -min -digits 1}
tee -quiet -append -file $reports/placed_timing.rpt {report_design_area}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# Utilization of the spine and the north band: cell area over row area.
proc band_of {box} {
  if {[microns [$box yMax]] <= $::spine_top + 0.001} {
    return spine
  }
  return north
}

set cell_area [dict create spine 0.0 north 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set cell_area [band_of [$inst getBBox]] \
    [expr {[dict get $cell_area [band_of [$inst getBBox]]] + [microns [microns [[$inst getMaster] getArea]]]}]
}
set row_area [dict create spine 0.0 north 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_area [band_of $box] [expr {[dict get $row_area [band_of $box]] + [microns [$box dx]] * [microns [$box dy]]}]
}

set summary [open $reports/placed_summary.txt w]
foreach band {spine north} {
  set line [format "utilization %s %.1f %% (%.0f of %.0f um2)" $band \
    [expr {100.0 * [dict get $cell_area $band] / [dict get $row_area $band]}] [dict get $cell_area $band] \
    [dict get $row_area $band]]
  puts $line
  puts $summary $line
}

# Where the registers of each box ended up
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

# Port paths against their budgets
proc port_slack {direction ports} {
  tee -quiet -variable text [list report_checks -$direction [get_ports $ports] -path_delay max -format end -digits 1]
  if {![regexp {(-?[0-9.]+)\s*\(?(VIOLATED|MET)\)?\s*$} [string trim $text] -> slack]} {
    error "no path $direction $ports"
  }
  return $slack
}

foreach {label direction ports} {
  "layer stream in" from {lyr_valid lyr_last lyr_data[*]}
  "layer ready out" to lyr_ready
  "coefficient stream in" from {coef_valid coef_last coef_data[*]}
  "coefficient ready out" to coef_ready
  "antenna buses out" to {ant*_valid ant*_first ant*_data[*]}
  "status out" to {sts_stale sts_error}
  "scan out" to {scan_out[*]}
} {
  set line [format "port slack %-22s %7.1f ps" $label [port_slack $direction $ports]]
  puts $line
  puts $summary $line
}

set worst [sta::worst_slack -max]
set line [format "setup WNS %.1f ps, TNS %.1f ps, against a goal of %.1f ps: %s" $worst \
  [sta::total_negative_slack -max] $setup_goal [expr {$worst >= $setup_goal ? "met" : "missed"}]]
puts $line
puts $summary $line
close $summary

save_stage placed

# The routing estimate comes from the tool set's own hook, if it has one.
if {[info exists ::env(TOP_ROUTE_ESTIMATE)] && $::env(TOP_ROUTE_ESTIMATE) ne ""} {
  source $::env(TOP_ROUTE_ESTIMATE)
}
