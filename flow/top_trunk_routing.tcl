# TRUNK ROUTING
# The trunk's nets keep to the trunk's layers, go first and give way last,
# and the nets of each level are held to one length. A net may take at most
# trunk_length_margin over the half perimeter of its pins.
set trunk_levels [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {$name eq $clock_port} {
    set level port
  } elseif {![regexp {^clk(?:net)?_(trunk_root|trunk_half|trunk_drop|trunk_quarter|trunk_eighth|trunk_riser|slice)} $name -> level]} {
    continue
  }
  dict lappend trunk_levels $level $name
}
if {[dict size $trunk_levels] != 8} {
  error "trunk levels found: [dict keys $trunk_levels]"
}
dict for {level names} $trunk_levels {
  foreach name $names {
    set box [[$block findNet $name] getTermBBox]
    set span [microns [expr {[$box dx] + [$box dy]}]]
    set_net_routing -layers $trunk_layers -max_length [expr {$span * (1 + $trunk_length_margin)}] $name
  }
  if {[llength $names] > 1} {
    set_net_routing -match_length $trunk_length_match $names
  }
}

# TRACKS KEPT FOR THE TRUNK
# Global routing capacity is cut over each level's run, on M6 in the band of
# rows of that run and on M5 along its vertical runs, so that other nets keep
# off the trunk's neighbourhood. The trunk routes first and takes its tracks
# before the cut bites; the two halves of every level then see the same
# neighbours, which the mirrored cells alone did not give them.
set trunk_runs {}
foreach name [dict get $trunk_levels port] {
  lappend trunk_runs $name
}
foreach level {trunk_root trunk_half trunk_drop trunk_quarter trunk_eighth trunk_riser} {
  lappend trunk_runs {*}[dict get $trunk_levels $level]
}
foreach name $trunk_runs {
  set box [[$block findNet $name] getTermBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  if {$x1 - $x0 > $trunk_band_height} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 [expr {$y0 + $trunk_band_height}]] -layer M6 \
      -adjustment $trunk_band_share
  }
  if {$y1 - $y0 > $trunk_band_height} {
    foreach x [lsort -unique [list $x0 $x1]] {
      set_global_routing_region_adjustment [list [expr {$x - $trunk_band_height / 2}] $y0 \
        [expr {$x + $trunk_band_height / 2}] $y1] -layer M5 -adjustment $trunk_band_share
    }
  }
}
