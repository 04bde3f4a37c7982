level,stage,cells,logic_cells,flops,buffers,slvt_pct,std_cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_ss_ps,hold_ff_ps,wall_s,gr_overflow,router_violations
prc_slice,first_synthesis,22224,22219,3728,4,20.5,3247,,,,,,4.2,,
prc_slice,synthesis,24574,24569,4183,4,8.9,3581,,,,,,3.0,,
prc_slice,global_place,25832,25084,4183,747,10.0,3997,57.0,39.9,0.0,-16.0,-23.6,6.1,,
prc_slice,placed,25589,25018,4183,570,9.9,3987,56.9,28.7,0.0,-41.6,-44.5,6.4,,
prc_slice,placed,25515,24870,4183,644,9.9,3974,56.8,34.7,0.0,-40.8,-44.2,8.6,,
prc_slice,cts,27064,24870,4183,2193,10.3,4149,58.2,29.6,0.0,21.7,10.9,14.3,,
prc_slice,global_route,,,,,,,,28.8,0.0,22.9,11.2,,0,
prc_slice,routed,27604,24870,4183,2733,10.1,4193,58.6,34.6,0.0,23.1,9.3,17.5,0,0
prc_slice,signoff,27604,24870,4183,2733,10.1,4193,58.6,39.6,0.0,20.5,3.5,769,,0
prc_top,global_place,27431,20750,7413,6680,7.7,4778,16.5,,,,,6.3,,
prc_top,placed,28002,21309,7413,6689,9.8,4840,16.7,8.9,0.0,,,4.9,,
prc_top,cts,29711,21309,7413,8398,10.4,5079,17.5,-71.9,-785.0,22.3,7.6,18.4,,
prc_top,global_route,,,,,,,,-199.0,-10401.5,24.0,3.8,,0,
prc_top,routed,38209,21358,7413,16847,25.0,5879,20.2,14.7,0.0,26.0,9.9,33.4,0,100
prc_top,signoff,40373,21599,7413,18770,26.9,5958,20.5,31.7,0.0,25.4,9.4,3256,,120
prc_top,closure_global_route,,,,,,,,24.0,0.0,,,,0,
prc_top,closure_routed,30871,24890,7541,5977,8.7,5314,18.0,48.9,0.0,32.8,12.8,28.4,0,0
prc_top,closure_signoff,30871,24890,7541,5977,8.7,5242,18.0,59.0,0.0,31.4,12.1,2673,,0
prc_slice_eco,eco_signoff,27691,24962,4183,2728,10.1,4202,58.6,39.6,0.0,20.5,3.5,604,,0
prc_top_eco,eco_signoff,30871,24890,7541,5977,8.7,5242,18.0,59.0,0.0,31.4,12.1,1999,,0
prc_slice,release_signoff,27604,24870,4183,2733,10.1,4193,58.6,39.6,0.0,20.5,3.5,835,,0
prc_top,release_signoff,30871,24890,7541,5977,8.7,5242,18.0,59.0,0.0,31.4,12.1,3711,,0
prc_slice_eco,release_signoff,27691,24962,4183,2728,10.1,4202,58.6,39.6,0.0,20.5,3.5,737,,0
prc_top_eco,release_signoff,30871,24890,7541,5977,8.7,5242,18.0,59.0,0.0,31.4,12.1,3239,,0
prc_slice,release_1_1_signoff,27604,24870,4183,2733,10.1,4193,58.6,30.5,0.0,20.5,3.5,813,,0
prc_top,release_1_1_signoff,33314,25460,7933,7850,8.4,5488,17.5,53.2,0.0,34.3,14.5,3593,6,0
prc_slice_eco,release_1_1_signoff,27691,24962,4183,2728,10.1,4202,58.6,29.6,0.0,20.5,3.5,831,,0
prc_top_eco,release_1_1_signoff,33314,25460,7933,7850,8.4,5488,17.5,53.2,0.0,34.3,14.5,3169,6,0
prc_slice,release_2_0_signoff,29007,25496,4183,3510,9.4,4305,68.7,35.4,0.0,19.5,9.6,753,0,0
prc_top,release_2_0_signoff,29693,25217,7933,4472,9.2,5291,17.9,66.7,0.0,20.1,5.3,3153,0,0
prc_slice_eco,release_2_0_signoff,29101,25590,4183,3510,9.4,4315,68.8,35.5,0.0,19.5,10.0,711,0,0
prc_top_eco,release_2_0_signoff,29693,25217,7933,4472,9.2,5291,17.9,66.7,0.0,20.1,5.3,2868,0,0
prc_slice,release_2_1_signoff,29007,25496,4183,3510,9.4,4305,68.7,35.4,0.0,19.5,9.6,800,0,0
prc_top,release_2_1_signoff,29828,25269,7933,4555,9.5,5267,,60.9,0.0,10.0,7.2,3395,0,0
prc_slice_eco,release_2_1_signoff,29101,25590,4183,3510,9.5,4315,68.8,35.5,0.0,19.5,10.0,832,0,0
prc_top_eco,release_2_1_signoff,29828,25269,7933,4555,9.5,5267,,60.9,0.0,10.0,7.2,3338,0,0
prc_slice,release_3_0_signoff,27448,25415,4183,2032,11.3,4169,67.4,33.6,0.0,25.8,5.4,804,0,0
prc_top,release_3_0_signoff,29684,25062,7933,4618,12.1,5312,,27.4,0.0,21.2,8.6,3187,0,0
prc_slice_eco,release_3_0_signoff,27524,25506,4183,2017,11.4,4178,67.5,34.5,0.0,25.8,5.0,770,0,0
prc_top_eco,release_3_0_signoff,29684,25062,7933,4618,12.1,5312,,27.4,0.0,21.2,8.6,2930,0,0
prc_slice,release_4_0_signoff,27448,25415,4183,2032,11.3,4169,67.4,33.6,0.0,25.8,5.4,707,0,0
prc_top,release_4_0_signoff,29937,24846,7933,5087,11.2,5255,,32.4,0.0,27.5,10.6,2733,0,0
prc_slice_eco,release_4_0_signoff,27524,25506,4183,2017,11.4,4178,67.5,34.5,0.0,25.8,5.0,655,0,0
prc_top_eco,release_4_0_signoff,29937,24846,7933,5087,11.2,5255,,32.4,0.0,27.5,10.6,2645,0,0
prc_slice,flow_5_0_signoff,28507,26186,4231,2224,10.5,4274,68.4,37.0,0.0,21.8,9.9,724,1,0
prc_top,flow_5_0_signoff,30525,25644,7959,4825,11.9,5306,,37.8,0.0,15.8,10.1,3127,0,0
prc_slice_eco,flow_5_0_signoff,28598,26277,4231,2224,10.5,4284,68.5,36.7,0.0,21.8,9.9,757,1,0
prc_slice_metal_eco,flow_5_0_signoff,28598,26277,4231,2224,10.5,4284,68.5,36.9,0.0,21.8,9.9,823,1,0
prc_slice,release_5_0_signoff,28607,26186,4231,2324,10.3,4283,68.5,35.2,0.0,23.4,10.0,601,1,0
prc_top,release_5_0_signoff,29841,25194,7960,4591,9.5,5270,,42.9,0.0,17.3,8.6,1728,0,0
prc_slice_eco,release_5_0_signoff,28698,26277,4231,2324,10.4,4293,68.6,35.2,0.0,23.4,10.0,711,1,0
prc_slice_metal_eco,release_5_0_signoff,28698,26277,4231,2324,10.4,4293,68.6,35.2,0.0,23.4,10.0,786,1,0
prc_top_eco,release_5_0_signoff,29841,25194,7960,4591,9.5,5270,,42.9,0.0,17.3,8.6,1661,0,0
prc_top_metal_eco,release_5_0_signoff,29841,25194,7960,4591,9.5,5270,,42.9,0.0,17.3,8.6,1547,0,0
