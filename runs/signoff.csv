name,figure,value
prc_slice,bench_forming_cycles,698
prc_slice,bench_latency_cycles,21
prc_slice,bench_loaded_msps,96.35
prc_slice,bench_subcarrier_cycles,8
prc_slice,cell_area_um2,4283.17
prc_slice,core_area_um2,10914.3
prc_slice,die_area_um2,11142.4
prc_slice,excepted_endpoints,0
prc_slice,exceptions,1
prc_slice,hold_slack_ns,0.009977
prc_slice,period_ns,1.01725
prc_slice,power_mw,45.9436
prc_slice,setup_slack_ns,0.03517
prc_slice,synth_cells,24871
prc_slice,timed_endpoints,22746
prc_slice,wire_length_um,164538
prc_slice_eco,bench_forming_cycles,698
prc_slice_eco,bench_latency_cycles,21
prc_slice_eco,bench_loaded_msps,96.35
prc_slice_eco,bench_subcarrier_cycles,8
prc_slice_eco,cell_area_um2,4293.07
prc_slice_eco,core_area_um2,10914.3
prc_slice_eco,die_area_um2,11142.4
prc_slice_eco,excepted_endpoints,0
prc_slice_eco,exceptions,1
prc_slice_eco,hold_slack_ns,0.009977
prc_slice_eco,period_ns,1.01725
prc_slice_eco,power_mw,45.9681
prc_slice_eco,setup_slack_ns,0.03517
prc_slice_eco,synth_cells,25017
prc_slice_eco,timed_endpoints,22746
prc_slice_eco,wire_length_um,165151
prc_slice_metal_eco,bench_forming_cycles,698
prc_slice_metal_eco,bench_latency_cycles,21
prc_slice_metal_eco,bench_loaded_msps,96.35
prc_slice_metal_eco,bench_subcarrier_cycles,8
prc_slice_metal_eco,cell_area_um2,4293.07
prc_slice_metal_eco,core_area_um2,10914.3
prc_slice_metal_eco,die_area_um2,11142.4
prc_slice_metal_eco,excepted_endpoints,0
prc_slice_metal_eco,exceptions,1
prc_slice_metal_eco,hold_slack_ns,0.009977
prc_slice_metal_eco,period_ns,1.01725
prc_slice_metal_eco,power_mw,45.979
prc_slice_metal_eco,setup_slack_ns,0.03517
prc_slice_metal_eco,synth_cells,25187
prc_slice_metal_eco,timed_endpoints,22746
prc_slice_metal_eco,wire_length_um,165644
prc_top,bench_forming_cycles,698
prc_top,bench_latency_cycles,21
prc_top,bench_loaded_msps,96.35
prc_top,bench_subcarrier_cycles,8
prc_top,cell_area_um2,5269.53
prc_top,core_area_um2,124648
prc_top,die_area_um2,126490
prc_top,excepted_endpoints,0
prc_top,exceptions,1
prc_top,hold_slack_ns,0.008572
prc_top,period_ns,1.01725
prc_top,power_mw,374.351
prc_top,setup_slack_ns,0.042895
prc_top,synth_cells,21372
prc_top,timed_endpoints,45806
prc_top,wire_length_um,551971
prc_top_eco,bench_forming_cycles,698
prc_top_eco,bench_latency_cycles,21
prc_top_eco,bench_loaded_msps,96.35
prc_top_eco,bench_subcarrier_cycles,8
prc_top_eco,cell_area_um2,5269.53
prc_top_eco,core_area_um2,124648
prc_top_eco,die_area_um2,126490
prc_top_eco,excepted_endpoints,0
prc_top_eco,exceptions,1
prc_top_eco,hold_slack_ns,0.008572
prc_top_eco,period_ns,1.01725
prc_top_eco,power_mw,374.546
prc_top_eco,setup_slack_ns,0.042895
prc_top_eco,synth_cells,21372
prc_top_eco,timed_endpoints,45806
prc_top_eco,wire_length_um,551971
prc_top_metal_eco,bench_forming_cycles,698
prc_top_metal_eco,bench_latency_cycles,21
prc_top_metal_eco,bench_loaded_msps,96.35
prc_top_metal_eco,bench_subcarrier_cycles,8
prc_top_metal_eco,cell_area_um2,5269.53
prc_top_metal_eco,core_area_um2,124648
prc_top_metal_eco,die_area_um2,126490
prc_top_metal_eco,excepted_endpoints,0
prc_top_metal_eco,exceptions,1
prc_top_metal_eco,hold_slack_ns,0.008572
prc_top_metal_eco,period_ns,1.01725
prc_top_metal_eco,power_mw,374.634
prc_top_metal_eco,setup_slack_ns,0.042895
prc_top_metal_eco,synth_cells,21372
prc_top_metal_eco,timed_endpoints,45806
prc_top_metal_eco,wire_length_um,551971
