set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set design $::env(FLAT_DESIGN)
set block $::env(FLAT_BLOCK)
set report $::env(FLAT_REPORT)
set session "$mode $corner"
set failures 0

proc verdict {passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $text"
}

proc ps {value} {
  return [format %.1f $value]
}

proc save {command} {
  tee -quiet -append -file $::report $command
}

# INPUTS
# Every file is looked for before anything is read, so that a missing level
# is named rather than timed as a black box.
set block_spefs {}
foreach pair $::env(FLAT_BLOCK_SPEFS) {
  lassign [split $pair =] instance path
  dict set block_spefs $instance $path
}
set missing {}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_LEFS) $::env(FLAT_NETLISTS) \
    $::env(FLAT_SPEF) $::env(FLAT_SDC) [dict values $block_spefs]] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  foreach path $missing {
    verdict 0 "inputs $session: missing $path"
  }
  puts "flat timing $session: not run"
  exit 1
}
file mkdir [file dirname $report]
file delete $report

if {[catch {

  # LIBRARIES AND NETLISTS
  # One corner a session. The block's netlist is read as a module, so each
  # instance is timed through its own cells and not through a timing view.
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $design

  # LINKED INSTANCES
  # The linker gives every instance after the first a module of its own,
  # named after the block and the instance.
  set instances {}
  if {$block ne ""} {
    foreach cell [get_cells -quiet -regexp {[^/]+}] {
      set name [get_full_name $cell]
      if {[get_property $cell ref_name] in [list $block ${block}_$name]} {
        lappend instances $name
      }
    }
    set instances [lsort -dictionary $instances]
  }
  set expected $::env(FLAT_BLOCK_COUNT)
  set shallow {}
  foreach instance $instances {
    set cell [get_cells $instance]
    if {![get_property $cell is_hierarchical] || [llength [get_cells -quiet $instance/*]] == 0} {
      lappend shallow $instance
    }
  }
  set leaves [get_cells -hierarchical * -filter "is_hierarchical == false"]
  set unbound 0
  foreach cell $leaves {
    if {[get_property $cell liberty_cell] eq ""} {
      incr unbound
    }
  }
  set text "[llength $leaves] cells, $unbound without a timing view"
  if {$block ne ""} {
    set text "[llength $instances] of $expected $block instances linked to its netlist\
      ([llength $shallow] empty), $text"
  }
  verdict [expr {[llength $instances] == $expected && ![llength $shallow] && !$unbound}] "link $session: $text"

  # PARASITICS
  # A block's file is read once for each instance, under that instance.
  read_spef $::env(FLAT_SPEF)
  set unread {}
  foreach instance $instances {
    if {[dict exists $block_spefs $instance]} {
      read_spef -path $instance [dict get $block_spefs $instance]
    } else {
      lappend unread $instance
    }
  }
  verdict [expr {![llength $unread]}] \
    "spef $session: [expr {[llength $instances] - [llength $unread]}] of [llength $instances] block files read[expr {[llength $unread] ? ", none for $unread" : ""}]"

  # CONSTRAINTS
  # The top's port delays count from the mean clock arrival, which builds the
  # timing graph while the constraints are read. It is built first, because
  # building it repeats the library notes, which the strict read takes for
  # faults.
  report_worst_slack -max
  set ::clock_tree_built 1
  tee -quiet -variable messages [list read_sdc $::env(FLAT_SDC)]
  puts -nonewline $messages
  set warnings [regexp -all -line {^.*WARNING.*$} $messages]
  if {$warnings} {
    error "$warnings warnings while reading $::env(FLAT_SDC)"
  }
  set_propagated_clock [all_clocks]

  # TOP PORT REFERENCE
  # The top's port delays count from its own register nearest the mean clock
  # arrival, as in its sign-off at one corner. Read flat, the SDC's reference
  # would count the slices' registers too, which moved it by up to 15 ps at SS.
  # The port delays are therefore read again against the top's register.
  if {$block ne ""} {
    set inside [join [lmap instance $instances {string map {[ \\[ ] \\]} $instance}] |]
    set times {}
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      set cell [get_property [get_property $pin instance] liberty_cell]
      if {[regexp "^($inside)/" $name] || $cell eq "" || [string match ICG* [get_name $cell]]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        continue
      }
      dict set times $name [expr {($early + $late) / 2.0}]
    }
    if {![dict size $times]} {
      error "no register of the top's own is clocked"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set reference ""
    set nearest 1e9
    foreach name [lsort [dict keys $times]] {
      set gap [expr {abs([dict get $times $name] - $mean)}]
      if {$gap < $nearest} {
        set nearest $gap
        set reference $name
      }
    }
    set handle [open $::env(FLAT_SDC)]
    set text [read $handle]
    close $handle
    if {![regexp {\n[^\n]*\[at_mean_arrival [^\n]*\n(.*)$} $text -> ports]} {
      error "$::env(FLAT_SDC): no port delays after a reference to the mean clock arrival"
    }
    set copy [file rootname $report].ports.sdc
    set handle [open $copy w]
    puts $handle "set outside \[list -clock \[get_clocks clk\] -reference_pin \[get_pins {$reference}\]\]"
    puts -nonewline $handle $ports
    close $handle
    tee -quiet -variable messages [list read_sdc $copy]
    puts -nonewline $messages
    if {[regexp -all -line {^.*WARNING.*$} $messages]} {
      error "warnings while reading $copy"
    }
    save [list puts "top port reference $reference at [ps [dict get $times $reference]] ps, mean of [dict size $times] top registers [ps $mean] ps"]
    puts "top port reference $session: $reference, [ps [dict get $times $reference]] ps against the top registers' mean [ps $mean] ps"
  }

  # The SRAM has a typical view only, so it is derated by 10% at every corner.
  # The top's constraints leave it out because the slices hide it there.
  set sram [get_lib_cells -quiet */$::env(FLAT_SRAM)]
  if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
  }

  # OpenSTA times a load set after an arrival query from the old reduced
  # model until the parasitics are read again. The files are read a second
  # time, so that the run keeps its figures with that timer too.
  read_spef $::env(FLAT_SPEF)
  foreach instance $instances {
    if {[dict exists $block_spefs $instance]} {
      read_spef -path $instance [dict get $block_spefs $instance]
    }
  }

  # ANNOTATION
  # A driver with no load has no wire and needs none, such as a spare tie
  # cell or an unused adder carry, open or on a net of its own.
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set bare {}
  set idle 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $pin] && ($net in {"" NULL}
        || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
      incr idle
    } else {
      lappend bare $name
    }
  }
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
  verdict [expr {[llength $bare] <= $limit}] \
    "annotation $session: [llength $bare] loaded drivers without parasitics (at most $limit),\
    $idle unloaded, $partial partly annotated"
  if {[llength $bare]} {
    save [list puts "loaded drivers without parasitics: [lrange $bare 0 49]"]
  }

  # SLACK
  set setup [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  verdict [expr {$setup >= 0}] "setup $session: WNS [ps $setup] ps, TNS [ps $tns] ps"
  verdict [expr {$hold >= 0}] "hold $session: WNS [ps $hold] ps"
  save {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
  save {report_checks -path_delay min -group_path_count 5 -format end -digits 1}

  # PATHS ACROSS THE BLOCK EDGE
  # Through the functional pins named, into and out of the blocks apart. Scan
  # and reset paths count in the slack above. Without a block, the design's
  # own ports stand for the edge.
  proc boundary {instance patterns} {
    if {$instance eq ""} {
      return [get_ports $patterns]
    }
    return [get_pins [lmap pattern $patterns { string cat $instance / $pattern }]]
  }
  set groups [expr {[llength $instances] ? $instances : [list ""]}]
  set sides {input {} output {}}
  foreach instance $groups {
    dict lappend sides input {*}[boundary $instance $::env(FLAT_PORTS_IN)]
    dict lappend sides output {*}[boundary $instance $::env(FLAT_PORTS_OUT)]
  }
  set words {input "from the inputs" output "to the outputs"}
  if {[llength $instances]} {
    set words [list input "into $block" output "out of $block"]
  }
  foreach {direction word} $words {
    set through [dict get $sides $direction]
    foreach {delay check} {max setup min hold} {
      save [list puts "worst $check paths $word"]
      save [list report_checks -path_delay $delay -through $through -group_path_count 10 -format end -digits 1]
      tee -quiet -variable text [list report_checks -path_delay $delay -through $through \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
      save [list puts $text]
      if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
          || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "no $check path $word"
      }
      verdict [expr {$slack >= 0}] "$check $word $session: [ps $slack] ps, $start to $end"
    }
  }

  # PORT REGISTERS
  # The registers behind the inputs and in front of the outputs named, in
  # each instance. An arrival is midway between early and late, and an
  # unclocked register has none.
  proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
      return ""
    }
    return [expr {($early + $late) / 2}]
  }
  set registers {}
  set everything {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set time [arrival $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate] && $time ne ""} {
      dict set registers [get_full_name $cell] $time
      lappend everything $time
    }
  }
  set mean_all [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]

  set port_arrivals {}
  foreach instance $groups {
    set found {}
    set ends [get_fanout -from [boundary $instance $::env(FLAT_PORTS_IN)] -endpoints_only]
    set starts [get_fanin -to [boundary $instance $::env(FLAT_PORTS_OUT)] -startpoints_only]
    foreach pin [concat $ends $starts] {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $registers $name]} {
        dict set found $name [dict get $registers $name]
      }
    }
    if {![dict size $found]} {
      error "no port registers found in '$instance'"
    }
    dict set port_arrivals $instance $found
  }
  set values [concat {*}[lmap {instance found} $port_arrivals { dict values $found }]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set period [get_property [lindex [all_clocks] 0] period]
  set allowed [expr {max(0.05 * $period, 30.0)}] ;# the specification's 5% of the period or 30 ps

  set rows [list [format "%-12s %9s %9s %9s %9s %6s" instance mean min max spread count]]
  set means {}
  set worst 0
  set worst_name ""
  foreach {instance found} $port_arrivals {
    set times [dict values $found]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set own [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend means $own
    lappend rows [format "%-12s %9.1f %9.1f %9.1f %9.1f %6d" [expr {$instance eq "" ? $design : $instance}] \
      $own $low $high [expr {$high - $low}] [llength $times]]
    dict for {name time} $found {
      if {abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_name $name
      }
    }
  }
  set across [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  save [list puts "port register clock arrival (ps), $session\n[join $rows \n]"]
  save [list puts "port register mean [ps $mean] ps, all registers' mean [ps $mean_all] ps"]
  puts [join $rows \n]
  puts "port registers: [llength $values], mean [ps $mean] ps, spread of instance means [ps $across] ps,\
    all [dict size $registers] registers' mean [ps $mean_all] ps"
  verdict [expr {$worst <= $allowed}] \
    "port skew $session: [ps $worst] ps from the port registers' mean (at most [ps $allowed]), $worst_name"

  # SLICE PIN PATHS
  # The worst path through every pin of every block instance, for the port
  # budgets: setup paths at the slow corner and hold paths at the fast one.
  # Each instance's reference is its registers' mean clock arrival, early and
  # late, as its own sign-off counts its port delays.
  if {[info exists ::env(FLAT_PIN_PATHS)] && $::env(FLAT_PIN_PATHS) ne "" && [llength $instances]} {
    set delay [expr {$corner eq "FF" ? "min" : "max"}]
    set handle [open $::env(FLAT_PIN_PATHS) w]
    puts $handle "session $mode $corner $delay [get_property [lindex [all_clocks] 0] period]"
    foreach instance $instances {
      set early {}
      set late {}
      foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {![string match $instance/* [get_full_name $cell]] || [get_property $cell is_clock_gate]} {
          continue
        }
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        if {[string is double -strict $low] && [string is double -strict $high] && abs($high) < 1e9} {
          lappend early $low
          lappend late $high
        }
      }
      if {![llength $late]} {
        error "no clocked registers in $instance"
      }
      puts $handle "reference $instance [llength $late] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]\
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]"
      set count 0
      foreach pin [get_pins $instance/*] {
        set name [string range [get_full_name $pin] [string length $instance/] end]
        if {$name in {clk VDD VSS}} {
          continue
        }
        tee -quiet -variable text [list report_checks -through $pin -path_delay $delay -format json]
        puts $handle "pin $instance $name [get_property $pin direction]"
        puts $handle [string trim $text]
        incr count
      }
      puts "pin paths $session: $count pins of $instance"
    }
    close $handle
  }

} message]} {
  verdict 0 "flat timing $session: $message"
}

puts "flat timing $session: [expr {$failures ? "$failures checks failed" : "every check passed"}]"
exit [expr {$failures ? 1 : 0}]
