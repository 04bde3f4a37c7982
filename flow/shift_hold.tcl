source [file join [file dirname [info script]] common.tcl]

# The functional constraints hold scan_en at 0, so hold on the shift paths is
# repaired in a session of its own on the shift constraints.
load_built_stage cts
set_dont_use [setting placement.dont_use]
set_wire_rc -clock -layer [setting clock.wire_layer]
estimate_parasitics -placement

# UNTIMED REGISTERS
# Clock gates whose test enable is held at 1 pass no clock edge in the timer,
# so the registers behind them would go unrepaired here.
tee -quiet -variable unclocked {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unclocked] ne ""} {
  error "untimed in shift mode:\n$unclocked"
}

# SHIFT HOLD REPAIR
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1
}
repair_timing -hold -hold_margin [setting clock.hold_margin]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage shift_hold
report_stage shift_hold
