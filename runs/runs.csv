level,stage,cells,logic_cells,flops,buffers,slvt_pct,std_cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_ss_ps,hold_ff_ps,wall_s
prc_slice,first_synthesis,22224,22219,3728,4,20.5,3247,,,,,,4.2
prc_slice,synthesis,24574,24569,4183,4,8.9,3581,,,,,,3.0
prc_slice,global_place,25832,25084,4183,747,10.0,3997,57.0,39.9,0.0,-16.0,-23.6,6.1
prc_slice,placed,25589,25018,4183,570,9.9,3987,56.9,28.7,0.0,-41.6,-44.5,6.4
