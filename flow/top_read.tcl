source $::env(TOP_SETTINGS)
set_thread_count $::env(THREADS)
set build $::env(TOP_BUILD)

# LIBRARIES
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SLICE_LEF)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_liberty $::env(SLICE_LIB)
}

# Both corners, for the steps from the clock tree on. The slice's fast view
# stands in the fast corner where the slice has one.
proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(SLICE_LEF)
  define_corners ss ff
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
  }
  read_liberty -corner ss $::env(SLICE_LIB)
  read_liberty -corner ff $::env(SLICE_FAST_LIB)
}

# CONSTRAINTS
# A warning while the constraints are read stops the run, so that a
# constraint that matches nothing cannot pass unnoticed.
proc read_constraints {} {
  tee -quiet -variable messages [list read_sdc $::env(SDC)]
  puts -nonewline $messages
  set faults [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $faults]} {
    error "[llength $faults] warnings while reading $::env(SDC)"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  repair_settings
}

proc microns {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc save_stage {name} {
  global_connect
  file mkdir $::build/$name
  write_db $::build/$name/prc_top.odb
  write_def $::build/$name/prc_top.def
}

# REPAIR SETTINGS
# The router's repairs also buffer nets into and over the slices against
# crosstalk, which no limit asks for. The tool set's script turns that off.
proc repair_settings {} {
  if {[info exists ::env(TOP_REPAIR_SETTINGS)] && $::env(TOP_REPAIR_SETTINGS) ne ""} {
    source $::env(TOP_REPAIR_SETTINGS)
  }
}

# STAGES
proc load_stage {name} {
  read_corner_libraries
  read_db $::build/$name/prc_top.odb
  read_constraints
}

# Behind the tree the port delays count from the clock arrival, which builds
# the timing graph while the constraints are read. The graph is built first,
# because building it repeats the libraries' notes, which the strict read would
# take for faults.
proc load_built_stage {name} {
  read_corner_libraries
  read_db $::build/$name/prc_top.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  report_worst_slack -max
  set ::clock_tree_built 1
  read_constraints
}

# REPORTS
proc corner_slack {corner delay} {
  tee -quiet -variable text [list report_checks -path_delay $delay -corner $corner -format slack_only -digits 1]
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no $delay slack at corner $corner"
  }
  return $slack
}

proc report_stage {name} {
  set path $::build/reports/$name.rpt
  file mkdir [file dirname $path]
  file delete $path
  foreach command {
    {report_tns -digits 1}
    {report_design_area}
    {report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay max -corner ff -group_path_count 2 -digits 1}
    {report_checks -path_delay min -corner ss -group_path_count 3 -digits 1}
    {report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -quiet -append -file $path $command
  }
  set summary "$name:"
  foreach corner {ss ff} {
    append summary " setup $corner [corner_slack $corner max] ps,"
  }
  foreach corner {ss ff} {
    append summary " hold $corner [corner_slack $corner min] ps,"
  }
  append summary " TNS [format %.1f [sta::total_negative_slack -max]] ps,"
  append summary " design area [format %.0f [expr {[rsz::design_area] * 1e12}]] um2"
  tee -quiet -append -file $path [list puts $summary]
  puts $summary
  set handle [open $::build/reports/summary.txt a]
  puts $handle $summary
  close $handle
}
