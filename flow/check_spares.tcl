source [file join [file dirname [info script]] spare_cells.tcl]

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
    puts "FAIL  spares: $::failures of $::rules rules failed"
    exit 1
  }
  puts "PASS  spares: all $::rules rules"
  exit 0
}

set database $::env(SPARE_CHECK_DB)
set plan_file $::env(SPARE_PLAN)
foreach path [list $database $plan_file] {
  if {![file exists $path]} {
    verdict 0 "spares: no $path"
    finish
  }
}
read_db $database
set block [ord::get_db_block]
set clock_port $::env(SPARE_CLOCK_PORT)
set reach [spare_dbu $::env(SPARE_REACH)]

# PLAN
set clusters {}
set changes [dict create]
set island_patterns [dict create]
set handle [open $plan_file]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    flavour {
      set flavour [lindex $words 1]
    }
    island_change {
      dict set changes [lindex $words 1] [lrange $words 2 end]
    }
    island_registers {
      dict set island_patterns [lindex $words 1] [lindex $words 2]
    }
    cluster {
      lassign $words - name role x0 y0 x1 y1
      lappend clusters [list $name $role [spare_dbu $x0] [spare_dbu $y0] [spare_dbu $x1] [spare_dbu $y1]]
    }
    default {
      close $handle
      verdict 0 "spares: cannot read '$line' in $plan_file"
      finish
    }
  }
}
close $handle

# CLUSTERS BY ROLE
set roles [dict create]
foreach cluster $clusters {
  dict incr roles [lindex $cluster 1]
}
foreach {role count} $::env(SPARE_EXPECT) {
  set found [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
  verdict [expr {$found == $count}] "$role clusters: $found, plan $count"
}
set expected_roles [dict keys [dict create {*}$::env(SPARE_EXPECT)]]
dict for {role count} $roles {
  if {$role ni $expected_roles} {
    verdict 0 "$role clusters: $count, none in the plan"
  }
}

# The clock net's driver, through buffers and inverters, back to the port.
# Returns the port's name or the first other cell's master.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return "no net"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "an undriven net"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      return [$master getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "a chain of over 40 cells"
}

proc tie_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# CELLS OF EACH CLUSTER
set kinds_at [dict create]
foreach cluster $clusters {
  lassign $cluster name role x0 y0 x1 y1
  set low [tie_net [$block findInst ${name}_tielox1_0] L]
  set high [tie_net [$block findInst ${name}_tiehix1_0] H]
  set problems {}
  set cells 0
  foreach {kind count tie} $spare_cluster {
    for {set index 0} {$index < $count} {incr index} {
      set cell ${name}_[string tolower $kind]_$index
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        lappend problems "$cell missing"
        continue
      }
      incr cells
      if {[[$inst getMaster] getName] ne "${kind}_ASAP7_75t_$flavour"} {
        lappend problems "$cell is [[$inst getMaster] getName]"
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        lappend problems [format "%s at %.3f %.3f um, outside the cluster" $cell \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$cell [$inst getPlacementStatus]"
      }
      switch -- $tie {
        - {
          if {![$inst isDoNotTouch]} {
            lappend problems "$cell not dont_touch"
          }
        }
        flop {
          if {[$inst isDoNotTouch]} {
            lappend problems "$cell dont_touch"
          }
          if {$low eq "NULL" || [tie_net $inst D] ne $low} {
            lappend problems "$cell D not on the low tie"
          }
          set source [clock_source [tie_net $inst CLK]]
          if {$source ne $clock_port} {
            lappend problems "$cell clocked from $source"
          }
          set si [tie_net $inst SI]
          set qn [tie_net $inst QN]
          if {$si eq "NULL" || $qn eq "NULL" || [llength [$qn getITerms]] + [llength [$qn getBTerms]] < 2} {
            lappend problems "$cell not on a chain"
          }
          if {[tie_net $inst SE] eq "NULL"} {
            lappend problems "$cell without scan enable"
          }
        }
        default {
          if {![$inst isDoNotTouch]} {
            lappend problems "$cell not dont_touch"
          }
          set wanted [expr {$tie eq "low" ? $low : $high}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ($wanted eq "NULL" || [$iterm getNet] ne $wanted)} {
              lappend problems "$cell [[$iterm getMTerm] getName] not on the $tie tie"
            }
          }
          dict incr kinds_at $role:$kind
        }
      }
    }
  }
  verdict [expr {[llength $problems] == 0}] [format "%s (%s): %d cells%s" $name $role $cells \
    [expr {[llength $problems] ? ", [join [lrange $problems 0 4] {, }]" : ""}]]
}

# RISER COLUMNS
# At the top no cluster reaches into the band of columns kept for a trunk
# riser, from the riser to its tap.
if {[info exists ::env(SPARE_RISER_BAND)]} {
  set half [expr {[spare_dbu $::env(SPARE_RISER_BAND)] / 2}]
  set risers 0
  foreach inst [$block getInsts] {
    if {![regexp {^clk_trunk_riser_(\d+)$} [$inst getName] -> tap]} {
      continue
    }
    incr risers
    set x [[$inst getBBox] xCenter]
    set tap_inst [$block findInst clk_tap_pin_$tap]
    set y1 [expr {$tap_inst eq "NULL" ? [[$inst getBBox] yMax] : [[$tap_inst getBBox] yMax]}]
    set y0 [[$inst getBBox] yMin]
    foreach cluster $clusters {
      lassign $cluster name role cx0 cy0 cx1 cy1
      if {$cx0 < $x + $half && $x - $half < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
        verdict 0 "$name reaches into the band of clk_trunk_riser_$tap"
      }
    }
  }
  verdict [expr {$risers > 0}] "$risers trunk risers, no cluster in their bands unless named above"
}

# ISLAND
# Every island cluster lies within reach of its registers, and each group
# holds twice every kind of cell that the change needs there.
dict for {group pattern} $island_patterns {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers [$inst getBBox]
    }
  }
  verdict [expr {[llength $registers] > 0}] "$group: [llength $registers] registers match $pattern"
  foreach cluster $clusters {
    lassign $cluster name role x0 y0 x1 y1
    if {$role ne $group} {
      continue
    }
    set far 0
    foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
      lassign $corner x y
      set nearest 1e12
      foreach box $registers {
        set nearest [expr {min($nearest, hypot($x - [$box xCenter], $y - [$box yCenter]))}]
      }
      set far [expr {max($far, $nearest)}]
    }
    verdict [expr {$far <= $reach}] [format "%s within %.2f um of a %s register" $name [expr {$far / [$block getDbUnitsPerMicron]}] $group]
  }
  if {![dict exists $changes $group]} {
    verdict 0 "$group: no change in the plan"
    continue
  }
  foreach {kind count} [dict get $changes $group] {
    set found [expr {[dict exists $kinds_at $group:$kind] ? [dict get $kinds_at $group:$kind] : 0}]
    verdict [expr {$found >= 2 * $count}] "$group: $found $kind for the change's $count"
  }
}

finish
