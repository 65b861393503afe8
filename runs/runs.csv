run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
member_synth_01,lag_member,synth,7,,,,,2282.4,13765
member_floorplan_m6_supply,lag_member,floorplan,,,,,,,
member_place_01,lag_member,place,38.5,0.0,-15.0,0,,2862.0,15323
member_place_outline_129p6,lag_member,place,39.4,0.0,-13.9,0,,2857.0,15496
top_synth_01,lag_tx,synth,-12,,,,,7112.5,44949
top_floorplan_m6_reserve,lag_tx,floorplan,,,,,,,
top_place_scan_ports,lag_tx,place,14.5,0.0,,,,,
top_place_01,lag_tx,place,32.5,0.0,20.1,,,9526.5,82170
top_place_hub_region,lag_tx,place,-371.5,-12688.1,19.0,,,,
top_place_scan_stitch,lag_tx,place,19.5,0.0,24.4,,,10197.0,80510
top_place_02,lag_tx,place,29.1,0.0,23.1,,,10355.1,82925
top_place_03,lag_tx,place,35.2,0.0,24.4,,,10353.0,82865
top_place_04,lag_tx,place,27.8,0.0,22.4,,,10184.4,80401
member_place_16rows,lag_member,place,46.0,0.0,-13.0,,,2897.9,15954
top_place_16rows,lag_tx,place,40.6,0.0,23.8,,,9948.9,83105
top_place_40chains,lag_tx,place,22.0,0.0,22.5,,,10730.1,88573
member_place_9b3ce6b,lag_member,place,56.9,0.0,-13.0,,,2947.4,16455
top_place_9b3ce6b,lag_tx,place,7.4,0.0,24.2,,,10620.2,87970
member_cts_sram_leaf,lag_member,cts,8.9,0.0,-51.5,,,3285.0,20140
member_cts_sram_clock,lag_member,cts,16.3,0.0,5.7,,,3110.9,18362
member_route_01,lag_member,final,21.1,0.0,4.0,0,0,3176.7,18793
member_route_port_buffers,lag_member,final,17.3,0.0,-2.0,0,0,3192.2,19308
member_final_7d8a554,lag_member,final,17.3,0.0,10.4,0,0,3228.0,19733
member_route_outline_15rows,lag_member,final,20.3,0.0,5.9,0,0,3189.5,19459
member_route_outline_14rows,lag_member,final,30.2,0.0,6.0,0,0,3184.6,19076
member_final_15rows,lag_member,final,20.3,0.0,5.9,0,0,3189.5,19459
scan_shift_01,lag_member,route,,,,,,,
scan_shift_01,lag_tx,route,,,,,,,
equivalence_01,lag_member,route,,,,,,,
equivalence_01,lag_tx,route,,,,,,,
function_02,lag_tx,bench,,,,,,,
top_cts_balance,lag_tx,cts,-15.9,-66.9,-17.6,,,,87233
top_route_01,lag_tx,final,-56.9,-307.8,-14.6,3,0,,90342
top_cts_scan_order,lag_tx,cts,-12.6,-77.3,5.7,,,,74985
top_route_15rows,lag_tx,final,-49.8,-359.5,2.0,20,0,12477.9,88840
ci_44cc24e,both,route,,,,,,,
signoff_lag_tx_01,lag_tx,signoff,-40.2,-277.8,-2.2,,,,
signoff_lag_member_02,lag_member,signoff,27.1,,7.2,,0,3094.1,19506
top_ir_grid,lag_tx,final,-37.1,-368.1,-17.0,49,0,,88519
top_eco_shift_01,lag_tx,eco,-37.1,-368.6,-17.1,,0,,89307
top_eco_clock_01,lag_tx,eco,-72.9,-429.6,-2.2,,0,,90387
signoff_lag_tx_02,lag_tx,signoff,-68.6,,,,,,
flat_final_04,both,flat,-46.1,-660.4,-2.0,,,,
ci_21ec637,both,route,,,,,,,
signoff_lag_tx_03,lag_tx,signoff,-68.6,-665.5,7.2,,680,12675.7,89307
signoff_lag_member_03,lag_member,signoff,27.1,,7.2,,0,3094.1,19506
signoff_lag_tx_03_levels,lag_tx,signoff,,,,,,,
member_outline_285,lag_member,final,17.1,0.0,8.2,,0,3213.3,19469
function_mac_ready,lag_member,bench,,,,,,,
signoff_lag_member_04,lag_member,signoff,26.0,0.0,8.4,,0,3115.1,13921
top_ingress_band,lag_tx,global_route,,,,4436,,,
top_route_overflow,lag_tx,global_route,11.6,0.0,,1,,,76510
top_clock_trunk,lag_tx,final,2.0,0.0,5.5,,0,12021.2,87892
top_port_figures,lag_tx,signoff,0.9,0.0,6.4,,,12021.2,87892
flat_final_05,both,flat,2.0,0.0,0.7,,,,
function_03,both,bench,,,,,,,
top_drc_v6,lag_tx,signoff,,,,,0,,
ci_e86d608,both,route,2.0,0.0,5.5,,0,,
release_1_0,both,signoff,0.9,0.0,6.4,,0,12021.2,87892
release_1_1,all,signoff,0.9,0.0,0.3,,0,,
eco_lag_member_02,lag_member,eco,26.6,0.0,8.5,0,0,3168.4,19866
signoff_lag_member_eco_01,lag_member,signoff,26.6,0.0,8.5,,0,3168.4,19866
tops_eco_01,both,flat,2.0,0.0,0.5,,,,
release_1_2,all,signoff,0.9,0.0,0.3,,0,,
flat_sram_derate_01,both,flat,2.0,0.0,0.5,,,,
routed_gate_figures,lag_tx,route,2.0,0.0,5.5,1,0,,
ci_657fdf1,all,ci,2.0,0.0,5.5,1,0,,
mutants_seed7_tx_02,lag_tx,mutants,,,,,,,
port_reset_edges_01,both,bench,,,,,,,
ci_330c03c,all,ci,2.0,0.0,5.5,1,0,,
