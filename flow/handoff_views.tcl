set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# LIBRARIES AND LAYOUT
# One corner a session, so that each view carries its own corner's delays.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
file mkdir $out

# CONSTRAINTS
# Only the timing view needs them. The graph is built before they are read,
# and any warning while reading them stops the session, as in the flow.
set timing_view [expr {$::env(HANDOFF_SDC) ne ""}]
if {$timing_view} {
  report_worst_slack -max
  set ::clock_tree_built 1
  tee -quiet -variable messages [list read_sdc $::env(HANDOFF_SDC)]
  puts -nonewline $messages
  if {[regexp -line {^.*WARNING.*$} $messages]} {
    error "warnings while reading $::env(HANDOFF_SDC)"
  }
}

# PARASITICS
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $out/${design}_$corner.spef

# TIMING VIEW AND ABSTRACT
if {$timing_view} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  report_checks -path_delay max -format end -group_path_count 3 -digits 1
  report_checks -path_delay min -format end -group_path_count 3 -digits 1
  if {$corner eq "slow" && $design ne "prc_top"} {
    write_abstract_lef $out/$design.lef
  }
}

# SUPPLY PINS OF THE TOP
# The writer gives VDD and VSS pins only at the straps' ends on the die edge
# and writes the straps as obstructions, so the chip grid's M8 crossings would
# land on no pin. Every M7 strap of the special wiring, the second straps over
# the slices included, becomes a pin of its net and leaves the M7 obstructions.
if {$timing_view && $corner eq "slow" && $design eq "prc_top"} {
  set raw_lef $out/$design.raw.lef
  write_abstract_lef $raw_lef
  set block [ord::get_db_block]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps "$net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
  puts [exec $python [file join [file dirname [info script]] supply_pins.py] --lef $raw_lef --out $out/$design.lef \
    --dbu [$block getDbUnitsPerMicron] --layer M7 << [join $straps \n]]
  file delete $raw_lef
}
