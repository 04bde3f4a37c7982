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
