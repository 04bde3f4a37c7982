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

# SIGN-OFF PARASITICS
# The sign-off's extractor puts all the coupling of a straight run between
# vias at its far end, where the router's spreads it along the run, and reads
# the trunk's long M6 runs with 5 to 12% more capacitance, so the long clock
# nets arrive later at sign-off than here. The routed design is therefore
# timed on an extraction made as the sign-off makes it, in OpenROAD on the
# stage's DEF with the kit's rules and the via resistances of setRC.tcl. Nets
# named in changed have changed since the DEF and keep the router's values.
proc read_signoff_parasitics {def name {changed {}}} {
  set reports $::build/reports
  file mkdir $reports
  set script $reports/signoff_rc_$name.tcl
  set spef $reports/signoff_rc_$name.spef
  file delete $spef
  set handle [open $script w]
  puts $handle "read_lef $::env(TECH_LEF)"
  foreach lef [concat $::env(CELL_LEFS) [list $::env(SLICE_LEF)]] {
    puts $handle "read_lef $lef"
  }
  puts $handle "read_def $def"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      puts $handle "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
  }
  puts $handle [list foreach name $changed {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }]
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
  puts $handle "write_spef $spef"
  close $handle
  exec openroad -threads $::env(THREADS) -no_init -no_splash -exit $script > $reports/signoff_rc_$name.log 2>@1
  read_spef $spef
}

# REGISTER GROUPS
# A register belongs to the local tree of its unit, which its name begins
# with. A spare flop has no unit and belongs to the tree that clocks it,
# found by walking up its clock net to a local root.
proc register_group {name} {
  if {[regexp {^([^./]+)[./]} $name -> unit] && [dict exists $::local_tree_node $unit]} {
    lassign [split [dict get $::local_tree_node $unit] :] node group
    return [expr {$group eq "" ? $node : $group}]
  }
  if {[string match spare_* $name]} {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[regexp {^clk_local_(.+)$} [$driver getName] -> group]} {
        return $group
      }
      if {[regexp {^clk_tap_root_(\d+)$} [$driver getName] -> tap]} {
        return tap_$tap
      }
      set net [[$driver findITerm A] getNet]
    }
    error "spare flop $name hangs from no local root"
  }
  lassign [split [dict get $::local_tree_node prc_top] :] node group
  return [expr {$group eq "" ? $node : $group}]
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
