run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
member_synth_01,lag_member,synth,7,,,,,2282.4,13765
member_floorplan_m6_supply,lag_member,floorplan,,,,,,,
member_place_01,lag_member,place,38.5,0.0,-15.0,0,,2862.0,15323
