source [file join [file dirname [info script]] top_read.tcl]

set node_tolerance $::env(TRUNK_NODE_TOLERANCE)
set length_tolerance $::env(TRUNK_LENGTH_TOLERANCE)
set rules 0
set failures 0

proc verdict {ok text} {
  incr ::rules
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "FAIL  trunk: $::failures of $::rules rules failed"
    exit 1
  }
  puts "PASS  trunk: all $::rules rules"
  exit 0
}

set database $build/placed/prc_top.odb
if {![file exists $database]} {
  verdict 0 "trunk: no $database"
  finish
}
read_db $database
set block [ord::get_db_block]

# TRUNK CELLS
set levels [dict create root clk_trunk_root half {clk_trunk_half_0 clk_trunk_half_1} \
  drop {clk_trunk_drop_0 clk_trunk_drop_1} quarter {clk_trunk_quarter_0 clk_trunk_quarter_1} \
  eighth {clk_trunk_eighth_0 clk_trunk_eighth_1 clk_trunk_eighth_2 clk_trunk_eighth_3}]
for {set tap 0} {$tap < 8} {incr tap} {
  dict lappend levels riser clk_trunk_riser_$tap
}
for {set tap 0} {$tap < 8} {incr tap} {
  dict lappend levels tap clk_tap_pin_$tap clk_tap_root_$tap
}

set missing 0
dict for {level names} $levels {
  set masters {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "$name: missing"
      incr missing
      continue
    }
    set status [$inst getPlacementStatus]
    verdict [expr {$status in {FIRM LOCKED} && [$inst isDoNotTouch]}] \
      "$name: [[$inst getMaster] getName], $status, dont_touch [$inst isDoNotTouch]"
    lappend masters [[$inst getMaster] getName]
  }
  set masters [lsort -unique $masters]
  verdict [expr {$masters eq [list [dict get $trunk_buffer $level]]}] \
    "$level level masters: [join $masters {, }] (settings [dict get $trunk_buffer $level])"
}

# NON-DEFAULT RULE
# Width and spacing of the rule are held to the layers' own times the factor
# in the settings.
set rule [$block findNonDefaultRule $trunk_ndr]
if {$rule eq "NULL"} {
  verdict 0 "rule $trunk_ndr: not in the design"
} else {
  lassign $trunk_ndr_layers span factor
  set factor [string trimleft $factor *]
  set tech [[ord::get_db] getTech]
  lassign [lmap name [split $span :] { [$tech findLayer $name] getRoutingLevel }] low high
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      verdict 0 "rule $trunk_ndr: nothing on [$layer getName]"
      continue
    }
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    verdict [expr {$width == $factor * [$layer getWidth] && $spacing == $factor * [$layer getSpacing]}] \
      [format "rule %s on %s: width %.3f, spacing %.3f um" $trunk_ndr [$layer getName] [microns $width] [microns $spacing]]
  }
}

set clock_bterm [$block findBTerm $clock_port]
set trunk_nets [list [expr {$clock_bterm eq "NULL" ? $clock_port : [[$clock_bterm getNet] getName]}] clknet_trunk_root]
foreach name {half_0 half_1 drop_0 drop_1 quarter_0 quarter_1 eighth_0 eighth_1 eighth_2 eighth_3} {
  lappend trunk_nets clknet_trunk_$name
}
for {set tap 0} {$tap < 8} {incr tap} {
  lappend trunk_nets clknet_trunk_riser_$tap clk_slice_$tap
}
foreach name $trunk_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    verdict 0 "net $name: missing"
    continue
  }
  set net_rule [$net getNonDefaultRule]
  set rule_name [expr {$net_rule eq "NULL" ? "none" : [$net_rule getName]}]
  verdict [expr {$rule_name eq $trunk_ndr && [$net isDoNotTouch]}] \
    "net $name: rule $rule_name, dont_touch [$net isDoNotTouch]"
}

if {$clock_bterm eq "NULL"} {
  verdict 0 "port $clock_port: missing"
}
if {$missing || $clock_bterm eq "NULL"} {
  verdict 0 "trunk geometry: not checked without every trunk cell and the clock port"
  finish
}

# CONNECTIONS
# Each cell's input on the net that its parent drives, the clock port
# feeding the root, and each tap's first buffer feeding its slice's pin alone.
proc inst {name} {
  return [$::block findInst $name]
}

proc parent_of {name} {
  if {[regexp {^clk_tap_(pin|root)_(\d)$} $name -> kind tap]} {
    return clk_trunk_riser_$tap
  }
  if {[regexp {^clk_trunk_riser_(\d)$} $name -> tap]} {
    return clk_trunk_eighth_[expr {$tap / 2}]
  }
  if {[regexp {^clk_trunk_eighth_(\d)$} $name -> pair]} {
    return clk_trunk_quarter_[expr {$pair / 2}]
  }
  if {[regexp {^clk_trunk_quarter_(\d)$} $name -> side]} {
    return clk_trunk_drop_$side
  }
  if {[regexp {^clk_trunk_drop_(\d)$} $name -> side]} {
    return clk_trunk_half_$side
  }
  if {[regexp {^clk_trunk_half_\d$} $name]} {
    return clk_trunk_root
  }
  return ""
}

dict for {level names} $levels {
  foreach name $names {
    set input [[inst $name] findITerm A]
    set parent [parent_of $name]
    if {$parent eq ""} {
      set feed [$clock_bterm getNet]
      set source "port $clock_port"
    } else {
      set feed [[[inst $parent] findITerm Y] getNet]
      set source $parent
    }
    verdict [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [$input getNet] eq $feed}] "$name: fed by $source"
  }
}

proc center {box} {
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

# Each tap's slice is the one on the net that the tap's first buffer drives.
set slice_pins {}
for {set tap 0} {$tap < 8} {incr tap} {
  set net [[[inst clk_tap_pin_$tap] findITerm Y] getNet]
  set pins {}
  set others 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      } elseif {[$iterm getIoType] eq "INPUT"} {
        incr others
      }
    }
  }
  set found [expr {[llength $pins] == 1 && $others == 0}]
  verdict $found "clk_tap_pin_$tap: drives [llength $pins] slice pins and $others other inputs"
  if {!$found} {
    finish
  }
  set pin [lindex $pins 0]
  lappend slice_pins [list [lindex [center [$pin getBBox]] 0] [[$pin getInst] getName] [[$pin getMTerm] getName]]
}
set pin_xs [lmap pin $slice_pins { lindex $pin 0 }]
verdict [expr {$pin_xs eq [lsort -real $pin_xs]}] "taps 0 to 7 under slices [join [lmap pin $slice_pins { lindex $pin 1 }] { }], west to east"

# NODES
# The root stands under the clock pin, midway between all slice pins. Each
# quarter node is midway between the pins of its half with its drop buffer
# above it, each half node midway between the root and its quarter node, each eighth node midway between its
# pair of pins, and a tap's riser and both its buffers under their slice's
# pin. Each level stands in its own row, the risers in the eighth nodes' row
# and the taps in the spine's top row.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set plan [dict create clk_trunk_root [mean $pin_xs]]
foreach side {0 1} {
  set quarter [mean [lrange $pin_xs [expr {4 * $side}] [expr {4 * $side + 3}]]]
  dict set plan clk_trunk_quarter_$side $quarter
  dict set plan clk_trunk_drop_$side $quarter
  dict set plan clk_trunk_half_$side [expr {([dict get $plan clk_trunk_root] + $quarter) / 2.0}]
}
for {set pair 0} {$pair < 4} {incr pair} {
  dict set plan clk_trunk_eighth_$pair [mean [lrange $pin_xs [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
}
for {set tap 0} {$tap < 8} {incr tap} {
  dict set plan clk_trunk_riser_$tap [lindex $pin_xs $tap]
  dict set plan clk_tap_pin_$tap [lindex $pin_xs $tap]
  dict set plan clk_tap_root_$tap [lindex $pin_xs $tap]
}

set clock_x [lindex [center [$clock_bterm getBBox]] 0]
set root_x [lindex [center [[inst clk_trunk_root] getBBox]] 0]
verdict [expr {abs($root_x - $clock_x) <= $trunk_root_tolerance}] \
  [format "clk_trunk_root at x %.3f um, %.3f um from port %s at %.3f (%.1f allowed)" \
  $root_x [expr {$root_x - $clock_x}] $clock_port $clock_x $trunk_root_tolerance]

set slice_bottom 1e9
foreach pin $slice_pins {
  set slice_bottom [expr {min($slice_bottom, [microns [[[inst [lindex $pin 1]] getBBox] yMin]])}]
}
set row_bottoms {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $slice_bottom} {
    lappend row_bottoms [list [microns [$box yMin]] [microns [$box yMax]]]
  }
}
set row_bottoms [lsort -real -index 0 $row_bottoms]

proc row_bottom {y} {
  foreach row $::row_bottoms {
    lassign $row bottom top
    if {$bottom <= $y + 1e-6 && $y < $top - 1e-6} {
      return $bottom
    }
  }
  return -1
}

set band [dict create tap [lindex $row_bottoms end 0]]
foreach level {root half quarter eighth} {
  dict set band $level [row_bottom [dict get $trunk_rows $level]]
}
dict set band riser [dict get $band eighth]
dict set band drop [dict get $band half]

dict for {level names} $levels {
  foreach name $names {
    set box [[inst $name] getBBox]
    set x [lindex [center $box] 0]
    set wanted [dict get $plan $name]
    set y [microns [$box yMin]]
    set row [dict get $band $level]
    verdict [expr {abs($x - $wanted) <= $node_tolerance && abs($y - $row) < 1e-6}] \
      [format "%s at x %.3f, y %.3f um, %.3f um from its node at x %.3f (%.1f allowed), row at y %.3f" \
      $name $x $y [expr {$x - $wanted}] $wanted $node_tolerance $row]
  }
}

# WIRE LENGTH TO EACH TAP
# Manhattan distance from each cell's output pin to the next cell's input
# pin, from the clock pin through the root, half, drop, quarter and eighth nodes and
# the tap's riser to the tap's first buffer.
proc distance {from to} {
  lassign [center [$from getBBox]] x0 y0
  lassign [center [$to getBBox]] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

set lengths {}
for {set tap 0} {$tap < 8} {incr tap} {
  set path [list clk_trunk_root clk_trunk_half_[expr {$tap / 4}] clk_trunk_drop_[expr {$tap / 4}] clk_trunk_quarter_[expr {$tap / 4}] \
    clk_trunk_eighth_[expr {$tap / 2}] clk_trunk_riser_$tap clk_tap_pin_$tap]
  set length [distance $clock_bterm [[inst clk_trunk_root] findITerm A]]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + [distance [[inst $from] findITerm Y] [[inst $to] findITerm A]]}]
  }
  lappend lengths $length
  puts [format "TRUNK length to tap %d (%s): %.3f um" $tap [lindex $slice_pins $tap 1] $length]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict [expr {$longest - $shortest <= $length_tolerance}] \
  [format "trunk lengths: %.3f to %.3f um, spread %.3f um (%.1f allowed)" $shortest $longest \
  [expr {$longest - $shortest}] $length_tolerance]

finish
