source [file join [file dirname [info script]] top_read.tcl]
read_libraries
read_db $build/stitched/prc_top.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set slice_bottom [microns [[[$block findInst u_slice0] getBBox] yMin]]
set spine_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] <= $slice_bottom} {
    set spine_top [expr {max($spine_top, [microns [$box yMax]])}]
  }
}

# SCAN HOPS FROM THE LEAF REGISTERS
# A leaf register's only output drives both its slice pin and the next flop of
# its chain. Where that flop stands far off, the hop's wire slows the slice
# input beyond its port budget, which the top's own timing does not see, so
# the hop gets a buffer beside the register.
set hops 0
foreach inst [$block getInsts] {
  set output [$inst findITerm QN]
  if {![string match u_bc_leaf* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {hypot($load_x - $x, $load_y - $y) > [ord::microns_to_dbu $scan_hop_reach]} {
      set pin [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/SI"]
      set buffer [insert_buffer -buffer_cell $scan_hop_buffer -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name scan_hop -net_name scan_hop]
      # Setup repair would take the buffer out again, since the hop meets timing.
      set_dont_touch $buffer
      incr hops
    }
  }
}
puts "scan hops buffered beside leaf registers: $hops"

# SCAN ENABLE TREE AND REPAIR
# The functional constraints hold scan_en at 0, and repair leaves a net under
# case analysis alone, so the case is lifted while the enable gets its tree.
estimate_parasitics -placement
set enable [get_ports scan_en]
unset_case_analysis $enable
repair_design
set_case_analysis 0 $enable
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
tee -quiet -file $reports/placed_timing.rpt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/placed_timing.rpt {report_tns -max -digits 1}
tee -quiet -append -file $reports/placed_timing.rpt {report_worst_slack -min -digits 1}
tee -quiet -append -file $reports/placed_timing.rpt {report_design_area}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# Utilization of the spine and the north band: cell area over row area.
proc band_of {box} {
  if {[microns [$box yMax]] <= $::spine_top + 0.001} {
    return spine
  }
  return north
}

set cell_area [dict create spine 0.0 north 0.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set cell_area [band_of [$inst getBBox]] \
    [expr {[dict get $cell_area [band_of [$inst getBBox]]] + [microns [microns [[$inst getMaster] getArea]]]}]
}
set row_area [dict create spine 0.0 north 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_area [band_of $box] [expr {[dict get $row_area [band_of $box]] + [microns [$box dx]] * [microns [$box dy]]}]
}

set summary [open $reports/placed_summary.txt w]
foreach band {spine north} {
  set line [format "utilization %s %.1f %% (%.0f of %.0f um2)" $band \
    [expr {100.0 * [dict get $cell_area $band] / [dict get $row_area $band]}] [dict get $cell_area $band] \
    [dict get $row_area $band]]
  puts $line
  puts $summary $line
}

# Port paths against their budgets
proc port_slack {direction ports} {
  tee -quiet -variable text [list report_checks -$direction [get_ports $ports] -path_delay max -format end -digits 1]
  if {![regexp {(-?[0-9.]+)\s*\(?(VIOLATED|MET)\)?\s*$} [string trim $text] -> slack]} {
    error "no path $direction $ports"
  }
  return $slack
}

foreach {label direction ports} {
  "layer stream in" from {lyr_valid lyr_last lyr_data[*]}
  "layer ready out" to lyr_ready
  "coefficient stream in" from {coef_valid coef_last coef_data[*]}
  "coefficient ready out" to coef_ready
  "antenna buses out" to {ant*_valid ant*_first ant*_data[*]}
  "status out" to {sts_stale sts_error}
  "scan out" to {scan_out[*]}
} {
  set line [format "port slack %-22s %7.1f ps" $label [port_slack $direction $ports]]
  puts $line
  puts $summary $line
}

set worst [sta::worst_slack -max]
set line [format "setup WNS %.1f ps, TNS %.1f ps, against a goal of %.1f ps: %s" $worst \
  [sta::total_negative_slack -max] $setup_goal [expr {$worst >= $setup_goal ? "met" : "missed"}]]
puts $line
puts $summary $line
close $summary

save_stage placed

# The routing estimate comes from the tool set's own hook, if it has one.
if {[info exists ::env(TOP_ROUTE_ESTIMATE)] && $::env(TOP_ROUTE_ESTIMATE) ne ""} {
  source $::env(TOP_ROUTE_ESTIMATE)
}
