check_routability -allow_congestion -report_file $::env(TOP_BUILD)/reports/placed_congestion.rpt
