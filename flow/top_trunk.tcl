# CLOCK TRUNK
# An H-tree from the clock pin to one tap under each slice's clock pin. Every
# node is computed from the pins found here, each level's buffers share one
# size and one row, and all trunk cells are fixed before global placement.

set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL"} {
  error "no port $clock_port"
}
set clock_x [microns [[$clock_bterm getBBox] xCenter]]

# Clock pins of the slices, west to east
set slice_pins {}
foreach name $slices {
  set found {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "$name has [llength $found] clock pins"
  }
  lappend slice_pins [list [microns [[[lindex $found 0] getBBox] xCenter]] $name [lindex $found 0]]
}
set slice_pins [lsort -real -index 0 $slice_pins]
set pin_xs [lmap pin $slice_pins { lindex $pin 0 }]
if {[llength $pin_xs] != 8} {
  error "the trunk is built for 8 slices, found [llength $pin_xs]"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# NODES
# The root lies midway between all slice pins, each lower node midway between
# the pins of its half. The clock pin must stand under the root.
set root_x [mean $pin_xs]
if {abs($root_x - $clock_x) > $trunk_root_tolerance} {
  error [format "the clock pin at x %.3f um is %.3f um off the trunk's root" $clock_x [expr {$clock_x - $root_x}]]
}
set quarter_xs [list [mean [lrange $pin_xs 0 3]] [mean [lrange $pin_xs 4 7]]]
set half_xs [lmap x $quarter_xs { expr {($root_x + $x) / 2.0} }]
set eighth_xs {}
for {set k 0} {$k < 8} {incr k 2} {
  lappend eighth_xs [mean [lrange $pin_xs $k [expr {$k + 1}]]]
}

# ROWS
# Each level runs in a band of rows of its own (trunk_rows in the settings).
# A buffer stands in the lowest row of its band, the taps in the spine's top row.
proc row_at {y} {
  foreach row $::spine_rows {
    set box [$row getBBox]
    if {[microns [$box yMin]] <= $y + 1e-6 && $y < [microns [$box yMax]] - 1e-6} {
      return $row
    }
  }
  error [format "no spine row at y %.3f um" $y]
}

set spine_rows {}
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMax]] <= $slice_bottom} {
    lappend spine_rows $row
  }
}
set top_row [lindex [lsort -real -index 0 [lmap row $spine_rows { list [microns [[$row getBBox] yMin]] $row }]] end 1]
set trunk_row [dict create tap $top_row]
foreach level {root half quarter eighth} {
  dict set trunk_row $level [row_at [dict get $trunk_rows $level]]
}

# PLACEMENT OF A TRUNK CELL
# The cell goes on the nearest free sites of its row, searching outward from
# the wanted x, clear of fixed cells and of the trunk cells placed so far.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free_at {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box a b c d
    if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
      return 0
    }
  }
  return 1
}

set trunk_cells {}
proc place_trunk_cell {name master_name x row {anchor ""} {mirror 0}} {
  global block taken trunk_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set y [lindex [$row getOrigin] 1]
  set width [$master getWidth]
  set height [$master getHeight]
  # The cell's middle, or one of its pins, goes to x. A mirrored cell is
  # flipped about its vertical axis and looks for free sites westward first.
  set offset [expr {$width / 2}]
  if {$anchor ne ""} {
    set offset [[[$master findMTerm $anchor] getBBox] xCenter]
    if {$mirror} {
      set offset [expr {$width - $offset}]
    }
  }
  set orient [$row getOrient]
  if {$mirror} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  set wanted [expr {round(([ord::microns_to_dbu $x] - $offset - $origin) / double($site))}]
  set ahead [expr {$mirror ? -1 : 1}]
  for {set step 0} {$step < 400} {incr step} {
    foreach sites [list [expr {$wanted + $ahead * $step}] [expr {$wanted - $ahead * $step}]] {
      set left [expr {$origin + $sites * $site}]
      if {[free_at $left $y [expr {$left + $width}] [expr {$y + $height}]]} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        lappend taken [list $left $y [expr {$left + $width}] [expr {$y + $height}]]
        lappend trunk_cells $inst
        return $inst
      }
    }
  }
  error "no free sites for $name near x $x um"
}

proc pin_x {inst pin} {
  microns [[[$inst findITerm $pin] getBBox] xCenter]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Nets are never named as cells are: the sign-off's reader of parasitics
# takes such a net for the cell and leaves its wire out.
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# TAPS
# Two buffers of one size under each slice pin: one drives the pin alone, the
# other roots the local trees of that tap, so that loads below the tap never
# reach the slice's pin.
set tap_row [dict get $trunk_row tap]
# The east cell of each pair at every level is the mirror image of the west
# one, so that pin offsets cancel about each node.
foreach pin $slice_pins index {0 1 2 3 4 5 6 7} {
  lassign $pin x name iterm
  set east [expr {$index % 2}]
  set pin_buffer [place_trunk_cell clk_tap_pin_$index [dict get $trunk_buffer tap] $x $tap_row Y $east]
  set root_buffer [place_trunk_cell clk_tap_root_$index [dict get $trunk_buffer tap] $x $tap_row "" $east]
  $iterm disconnect
  set slice_net [new_net clk_slice_$index]
  connect $pin_buffer Y $slice_net
  $iterm connect $slice_net
  set tap_net [new_net clk_tap_$index]
  connect $root_buffer Y $tap_net
  lappend slice_nets $slice_net
  dict set tap_inputs $index [list $pin_buffer $root_buffer]
}

# BUFFERS AND NETS
# Placed from the taps up: each branch buffer's output pin stands midway
# between the input pins of the two cells that it drives, so that both
# branches of every level have the same length whatever the cells' pin
# offsets. Every net that branches runs along one row: the root and the
# half-way buffers share the root's row, and a drop buffer above each quarter
# node takes the clock down to it alone. Where the half-way buffer drove the
# quarter node itself, its wire turned along the quarter nodes' row beside
# their inner branches, which then took 2 fF and 6 ps more than the outer
# ones; driving it straight from the root's row made the root's branches
# 240 um long and 8 ps apart.
set clock_net [$clock_bterm getNet]
$clock_net setSigType CLOCK
set node_nets [dict create]

# A riser under each tap, in the eighth nodes' row, takes the clock up to the
# tap alone. An eighth node's net then runs along its row only, and the
# router cannot share one rise between two taps.
set risers {}
set riser_nets {}
foreach index {0 1 2 3 4 5 6 7} {
  lassign [dict get $tap_inputs $index] pin_buffer root_buffer
  set riser [place_trunk_cell clk_trunk_riser_$index [dict get $trunk_buffer riser] [pin_x $pin_buffer A] \
    [dict get $trunk_row eighth] Y [expr {$index % 2}]]
  set net [new_net clknet_trunk_riser_$index]
  connect $riser Y $net
  connect $pin_buffer A $net
  connect $root_buffer A $net
  lappend risers $riser
  lappend riser_nets $net
}

set eighths {}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [lindex $risers [expr {2 * $pair}]]
  set east [lindex $risers [expr {2 * $pair + 1}]]
  set x [expr {([pin_x $west A] + [pin_x $east A]) / 2.0}]
  set eighth [place_trunk_cell clk_trunk_eighth_$pair [dict get $trunk_buffer eighth] $x [dict get $trunk_row eighth] Y \
    [expr {$pair % 2}]]
  set net [new_net clknet_trunk_eighth_$pair]
  connect $eighth Y $net
  connect $west A $net
  connect $east A $net
  dict set node_nets eighth_$pair $net
  lappend eighths $eighth
}

set halves {}
set trunk_nets {}
foreach side {0 1} {
  set west [lindex $eighths [expr {2 * $side}]]
  set east [lindex $eighths [expr {2 * $side + 1}]]
  set x [expr {([pin_x $west A] + [pin_x $east A]) / 2.0}]
  set quarter [place_trunk_cell clk_trunk_quarter_$side [dict get $trunk_buffer quarter] $x \
    [dict get $trunk_row quarter] Y $side]
  set quarter_net [new_net clknet_trunk_quarter_$side]
  connect $quarter Y $quarter_net
  connect $west A $quarter_net
  connect $east A $quarter_net
  dict set node_nets quarter_$side $quarter_net
  set toward [expr {$side == 0 ? 1 : -1}]
  set drop [place_trunk_cell clk_trunk_drop_$side [dict get $trunk_buffer drop] [pin_x $quarter A] \
    [dict get $trunk_row half] Y $side]
  set drop_net [new_net clknet_trunk_drop_$side]
  connect $drop Y $drop_net
  connect $quarter A $drop_net
  set reach [expr {abs([lindex $half_xs $side] - [lindex $quarter_xs $side])}]
  set half [place_trunk_cell clk_trunk_half_$side [dict get $trunk_buffer half] \
    [expr {[pin_x $drop A] + $toward * $reach}] [dict get $trunk_row half] Y $side]
  set half_net [new_net clknet_trunk_half_$side]
  connect $half Y $half_net
  connect $drop A $half_net
  lappend halves $half
  lappend trunk_nets $half_net $drop_net $quarter_net
}

set x [expr {([pin_x [lindex $halves 0] A] + [pin_x [lindex $halves 1] A]) / 2.0}]
set root [place_trunk_cell clk_trunk_root [dict get $trunk_buffer root] $x [dict get $trunk_row root] Y]
connect $root A $clock_net
set root_net [new_net clknet_trunk_root]
connect $root Y $root_net
foreach half $halves {
  connect $half A $root_net
}
dict set node_nets root $root_net
lappend trunk_nets $clock_net $root_net {*}[lmap pair {0 1 2 3} { dict get $node_nets eighth_$pair }] {*}$riser_nets \
  {*}$slice_nets

# RULE AND ROUTING
# The trunk's wires are twice as wide and twice as far apart as the layers'
# own, on the layers of the trunk's rows and the vertical runs between them.
# They are routed first and give way last, and each level's nets are held to
# one length.
create_ndr -name $trunk_ndr -width $trunk_ndr_layers -spacing $trunk_ndr_layers
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_ndr -net [$net getName]
  $net setDoNotTouch 1
}
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}

puts [format "TRUNK root x %.3f, half %s, quarter %s, eighth %s um" $root_x \
  [lmap x $half_xs { format %.3f $x }] [lmap x $quarter_xs { format %.3f $x }] [lmap x $eighth_xs { format %.3f $x }]]
puts "TRUNK [llength $trunk_cells] cells, [llength $trunk_nets] nets"
