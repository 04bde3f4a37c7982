source [file join [file dirname [info script]] common.tcl]

# Constraints are read strictly here too, in the mode given.
load_stage placed
estimate_parasitics -placement
set mode $::env(CHECK_MODE)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}

# CONSTRAINED ENDPOINTS
# A first timing run takes the library notes out of the check's own output.
report_worst_slack -max
tee -quiet -variable setup_messages {check_setup -verbose}
tee -quiet -variable unconstrained {report_checks -unconstrained -format end -path_delay max}
if {[string trim $setup_messages] ne ""} {
  fault "$mode: check_setup reports:\n$setup_messages"
}
if {[regexp -line {^\S+\s+\S+\s+\S+\s+\(unconstrained\)} $unconstrained]
    || [regexp {unconstrained} [string tolower $unconstrained]]} {
  fault "$mode: unconstrained paths:\n$unconstrained"
}

# MACROS
source $build/floorplan/plan.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [microns [setting floorplan.site_width]]
set track [microns 0.048]
set boxes {}
foreach inst [macros] slot $macro_slots {
  set name [$inst getName]
  if {$inst eq ""} {
    fault "a macro slot is empty"
    continue
  }
  if {$slot eq ""} {
    fault "$name has no slot in the plan"
    continue
  }
  set box [$inst getBBox]
  set orient [lindex $slot 2]
  if {[$inst getOrient] ne $orient} {
    fault "$name: orientation [$inst getOrient], the plan has $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name: placement status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site != 0} {
    fault "$name: x [$box xMin] is off the site grid"
  }
  if {[$box yMin] % $track != 0} {
    fault "$name: y [$box yMin] puts its pins off the M4 tracks"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fault "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fault "illegal placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fault "$net grid: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr unconnected
      if {$unconnected <= 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}

if {[llength $faults]} {
  error "$mode: [llength $faults] faults in the placed design"
}
puts "$mode: constraints, macros, placement and supplies are clean"
