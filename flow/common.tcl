source [file join [file dirname [info script]] settings.tcl]
read_settings $::env(SLICE_SETTINGS)
set build $::env(BUILD_DIR)
set top $::env(DESIGN)

# LIBRARIES
# The macros have only a typical view, which serves both corners. The
# constraints derate it.
proc read_libraries {} {
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
}

# CONSTRAINTS
# Every warning while the constraints are read stops the run, so that a
# constraint that matches nothing cannot pass unnoticed.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  puts -nonewline $messages
  set faults [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $faults]} {
    error "[llength $faults] warnings while reading $sdc"
  }
}

proc set_layer_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal [setting placement.min_routing_layer]-[setting placement.max_routing_layer]
}

# STAGES
proc load_stage {name} {
  read_libraries
  read_physical
  read_db $::build/$name/$::top.odb
  read_constraints $::env(SDC_FILE)
  set_layer_values
}

# Behind the tree the constraints time the ports from the clock arrival, which
# builds the timing graph while they are read. The graph is built beforehand,
# because building it repeats the libraries' notes, which the strict read
# would take for faults.
proc load_built_stage {name} {
  read_libraries
  read_physical
  read_db $::build/$name/$::top.odb
  set_layer_values
  report_worst_slack -max
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
}

# Cells added by a stage get their supplies from the rules that the floorplan set.
proc save_stage {name} {
  global_connect
  file mkdir $::build/$name
  write_db $::build/$name/$::top.odb
  write_def $::build/$name/$::top.def
}

proc macros {} {
  set master [setting floorplan.macro_master]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc write_scan_cells {path} {
  set handle [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL"} {
        error "scan flop [$inst getName] has no clock net"
      }
      puts $handle "cell [$inst getName] [$box xCenter] [$box yCenter] [$clock getName]"
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^([setting scan.ports_in]|[setting scan.ports_out])\\\[" $name]} {
      set box [$bterm getBBox]
      puts $handle "port $name [$box xCenter] [$box yCenter]"
    }
  }
  close $handle
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# REPORTS
proc report_stage {name} {
  set path $::build/reports/$name.rpt
  file mkdir [file dirname $path]
  file delete $path
  foreach command {
    {report_worst_slack -max -digits 1}
    {report_tns -digits 1}
    {report_worst_slack -min -digits 1}
    {report_design_area}
    {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_path_count 3 -digits 1 -corner ff}
  } {
    tee -quiet -append -file $path $command
  }
  set summary "$name: setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"
  foreach corner {ss ff} {
    tee -quiet -variable text [list report_checks -path_delay min -corner $corner -format slack_only -digits 1]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> hold]} {
      error "no hold slack at corner $corner"
    }
    append summary ", hold $corner $hold ps"
  }
  set area [expr {[rsz::design_area] * 1e12}]
  append summary ", design area [format %.0f $area] um2"
  tee -quiet -append -file $path [list puts $summary]
  puts $summary
}
