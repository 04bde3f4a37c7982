proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macro views come last.
foreach lib [concat $::env(LIB_FILES) [optional MACRO_LIBS]] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
if {[optional LEAK_PRICE] ne ""} {
  set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]
}

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity for the equivalence check and the
# sign-off register check. This has to be settled before the outline is sized,
# because it adds cells.
if {[optional RESET_PORT] ne ""} {
  set_reset_inputs $::env(RESET_PORT)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# DESIGN AND CONSTRAINTS
read_rtl -top $top {*}$::env(RTL_FILES)
if {[optional SDC_READ_DIR] ne ""} {
  read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
}

# Gates that the RTL instantiates stay, also those whose enable is always on.
set instantiated_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $instantiated_gates]} {
  set_dont_touch $instantiated_gates
}

# Registers that nothing reads are removed unless they are held.
foreach pattern [optional KEEP_REGISTERS] {
  set_dont_touch [get_cells $pattern]
}

# BUILD
file delete -force $out/stages
synthesize -effort $::env(EFFORT) -stages $out/stages -removed $out/removed.txt
file delete -force $out/hints
write_hints $out/hints

# RESULTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
