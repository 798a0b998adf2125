run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
ecf_tile_cts_1,2026-12-23,tile,5_cts,12.3,0.0,5.7,,,5268.4,"hold margin 12 ps: 5,178 hold cells, repair stopped at its buffer cap"
ecf_tile_cts_2,2026-12-23,tile,5_cts,26.7,0.0,7.8,,,5163.8,"hold margin 8 ps: 3,893 hold cells"
ecf_tile_route_1,2026-12-23,tile,6_route,40.1,0.0,-3.0,0,0,5220.2,"extracted wires, no repair after routing: hold misses at scan_in and chain links"
ecf_tile_route_2,2026-12-23,tile,6_final,40.1,0.0,8.6,0,0,5254.3,"repair stage on the routed database; sign-off setup +46.1 ps, hold +9.4 ps; bench did not build"
ecf_tile_route_3,2026-12-23,tile,6_final,28.9,0.0,8.4,0,0,5174.9,"delay cells for hold; sign-off setup +44.5 ps, hold +9.3 ps; OPEN on mutants 76.7% alone"
ecf_tile_place_1,2026-12-23,tile,4_place,33.1,0.0,,,,3937.0,"first full-size placement; loop +153.8 ps; SLVT 15.3%"
ecf_top_place_1,2026-12-23,top,4_place,-3276.8,-281061.6,,9.8% of die,,2032.1,"strips at 62% of synthesized cells: repair had no room; global route -3,959 ps"
ecf_top_place_2,2026-12-23,top,4_place,6.0,0.0,,0.7% of die,,2248.0,"strips sized with a repeater allowance; global route -258.5 ps; utilization 38.8%"
ecf_top_place_3,2026-12-23,top,4_place,-237.4,-522.7,,,,2230.3,"chain ports and rst_n at the pin budgets, chain ports false in func; global route -217.0 ps; utilization 38.5%"
