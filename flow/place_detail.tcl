source [file join [file dirname [info script]] common.tcl]

load_stage stitched
set_dont_use [setting placement.dont_use]
estimate_parasitics -placement

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, and a port under case analysis
# is left unbuffered, so its tree is built with the case lifted for a moment.
set enable [get_ports [setting scan.enable]]
unset_case_analysis $enable
repair_design
set_case_analysis 0 $enable

# LEGALIZATION AND SETUP REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage placed
report_stage placed

set goal [setting placement.setup_goal]
set wns [sta::worst_slack -max]
puts "placed setup WNS [format %.1f $wns] ps against a goal of $goal ps: [expr {$wns >= $goal ? "met" : "missed"}]"
