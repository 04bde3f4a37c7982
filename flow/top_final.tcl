source [file join [file dirname [info script]] top_read.tcl]
load_built_stage repaired

# The north band's fence has kept other cells out through every legalization.
# OpenROAD's placement check stops on a fence over rows that stand apart from
# the rest, so the final design goes without it.
set block [ord::get_db_block]
foreach name {north_band} {
  odb::dbGroup_destroy [$block findGroup $name]
  odb::dbRegion_destroy [$block findRegion $name]
}

# FINAL DATABASE, DEF AND NETLISTS
# The netlist for the equivalence check leaves out the cells that have no
# function. The full one keeps them for layout checks.
save_stage final
set physical [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical $build/final/prc_top.v
write_verilog $build/final/prc_top_physical.v

# FINAL TIMING
# On the sign-off's own extraction, as the hold ECO times
read_signoff_parasitics $build/final/prc_top.def final
file copy -force $build/reports/signoff_rc_final.spef $build/final/prc_top.spef
report_stage final
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_clock_skew
