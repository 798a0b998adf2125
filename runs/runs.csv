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
ecf_tile_mutants_2,2026-12-23,tile,sign-off mutants,,,,,,,"tile mutants with the full bench: pass, one survivor (u_sum.cluster_error inverted)"
ecf_tile_signoff_2,2026-12-23,tile,sign-off,44.5,0.0,9.3,0,0,5142.5,"SIGNOFF PASS, 28 checks passed, 6 not applicable; 17.5 minutes"
ecf_top_place_4,2026-12-23,top,4_place,4.3,0.0,,,,2238.2,"majority and start registered, spine strip 16.47 um; global route -238.0 ps; utilization 25.4%"
ecf_top_route_1,2026-12-23,top,6_route,-316.7,-20608.2,-106.6,,50,2498.1,"previous RTL, wider spine strip; figures after the tree; 50 M5 spacing faults at crystal pins"
ecf_top_route_2,2026-12-23,top,6_final,-52.9,-292.7,-37.6,,50,3209.7,"start and majority registered, config in the spine; placed -94.0 ps"
ecf_top_route_3,2026-12-23,top,6_final,-204.1,-5598.8,7.3,,0,3508.8,"crystal pins 0.144 um deep; placed -197.1 ps on the core reset tree"
ecf_top_route_4,2026-12-23,top,6_final,-58.4,-117.3,7.7,,0,3007.7,"core reset buffered by band; placed -220.0 ps on the shared start gate"
ecf_top_route_5,2026-12-23,top,6_final,-239.5,-585.4,7.5,,0,2996.0,"start gate copied by band; placed -33.2 ps; hold cells on the crystal valid pins; first full top sign-off"
flat_top_1,2026-12-23,top,flat timing,-141.5,-265.1,8.6,,,,"ecf_top_route_5 with the tile's routed netlist in twelve instances; loop +186.2 ps in every instance"
ecf_top_coverage_1,2026-12-23,top,sign-off coverage,,,,,,,"lines 99.5%, branches 99.2%"
ecf_tile_coverage_1,2026-12-23,tile,sign-off coverage,,,,,,,"lines 100%, branches 100%"
ecf_top_route_6,2026-12-23,top,6_final,-44.1,-250.7,6.5,,0,3225.3,"chain buffers on the tile's side, port buffers; placed +13.1 ps; shift hold -43.0 and -31.3 ps"
ecf_top_route_7,2026-12-23,top,6_route,,,,1402 nets over 947 tracks,,,"via stacks to the mesh limited to 2 x 2 cuts: global route overflow beside the west strip; taken back"
ecf_top_route_8,2026-12-23,top,6_final,-235.7,-633.8,5.2,,0,3002.5,"run 6 without port buffers; placed -33.2 ps"
ecf_top_signoff_1,2026-12-23,top,sign-off,-140.7,,-49.8,,,2996.0,"on ecf_top_route_5: FAIL, 19 checks passed; loops and fighting drivers at the spine chain buffers, port buffers, grid DRC, unlisted chain crossings"
ecf_top_signoff_2,2026-12-23,top,sign-off,-11.6,,-61.3,,,3225.3,"on ecf_top_route_6: structure, equiv, crossings, gatesim and power pass; slack, electrical, IR drop open"
flat_top_2,2026-12-23,top,flat timing,20.3,0.0,9.5,,,,"ecf_top_route_6 through twelve tiles; shift hold -66.6 ps SS, -32.0 ps FF; loop +186.2 ps in every instance"
ecf_top_route_9,2026-12-24,top,6_final,-203.4,-16767.9,28.3,,0,3057.9,"grid joined layer by layer with M7 pairs in the strips; placed -252.8 ps"
ecf_top_route_10,2026-12-24,top,6_route,-467.6,,,,20,,"north strip to the die edge, chain hold by repair, clock wires estimated on M5; M5 straps broke spacing to the chain pins, extraction refused the layout"
ecf_top_route_11,2026-12-24,top,6_route,-1126.7,,,,20,,"run 10 with no full adders in synthesis; the same 20 router violations"
ecf_top_route_12,2026-12-24,top,6_final,-283.1,-7660.7,16.7,,0,3876.1,"north strip two rows short of the edge, delay cells on chain inputs, no full adders; placed -422.5 ps"
ecf_top_route_13,2026-12-24,top,6_final,-166.1,-2634.4,7.2,,0,4151.8,"run 12 with full adders; placed -16.1 ps; sign-off grid passes, 15 V6 markers in the west strip's stacks, port buffers pass"
ecf_top_route_14,2026-12-24,top,5_cts,-2055.9,-646875.8,15.9,,,,"north strip closed to other cells, crossing registers held, no full adders; placed -457.0 ps; global route overflowed"
ecf_top_route_15,2026-12-24,top,5_cts,-1703.2,-618554.9,21.7,,,,"run 14 with full adders; placed -750.3 ps, a stream bit with 22 buffers; global route overflowed"
ecf_top_route_16,2026-12-24,top,5_cts,-1790.7,-581122.1,14.1,,,,"run 15 without the crossing registers held; placed -506.1 ps; global route overflowed"
ecf_top_route_17,2026-12-24,top,5_cts,-911.5,-145988.6,19.3,,,,"crosstalk model off, north strip closed; placed -493.6 ps; global route overflowed"
ecf_top_route_18,2026-12-24,top,6_final,-78.7,-783.7,31.0,,0,3694.2,"crosstalk model off, north strip open; placed +62.2 ps; sign-off setup -127.3 ps, shift hold passes"
ecf_top_route_19,2026-12-24,top,6_final,-290.0,-235812.9,19.3,,0,3887.1,"scan_en buffered, north strip of four rows, crosstalk model in the last repair only (figures under that model)"
ecf_top_route_20,2026-12-24,top,6_final,-59.0,-414.8,24.6,,0,3791.6,"late data 6% heavier; sign-off setup -16.5 ps, crystal pin hold -22.6 ps at FF"
ecf_top_route_21,2026-12-24,top,6_final,-48.7,-253.6,32.1,,0,3850.9,"run 20 at the default late share; sign-off setup -65.2 ps, hold passes"
ecf_top_route_22,2026-12-24,top,6_final,-114.8,-863.4,45.4,,0,4043.4,"chain buffers kept from repair, hold margin 30 ps; sign-off setup -113.1 ps, hold cells broke slew and capacitance"
ecf_top_route_23,2026-12-24,top,6_final,-45.6,-707.4,39.9,,0,3901.8,"hold margin 20 ps; sign-off setup -44.9 ps, hold passes, VSS drop 28% in the west strip"
ecf_top_route_24,2026-12-24,top,6_route,,,,overflow,,,"a driver and a turn buffer for each north-west stream bit; global route overflowed along the spine"
ecf_top_route_25,2026-12-24,top,6_final,11.7,0.0,50.2,,0,3755.8,"slew margin 10%; sign-off setup +25.0 ps, hold +20.5 ps, 6 slew pins"
ecf_top_route_26,2026-12-24,top,6_final,-52.9,-198.4,37.1,,0,3804.9,"run 25 with the west strip's one-cut stacks; sign-off setup -19.0 ps on the crossing start, electrical passes"
ecf_top_route_27,2026-12-24,top,5_cts,-19.8,-157.0,-17.5,,,,"two clock buffers at the crossing registers; their hold could not be repaired, stopped"
ecf_top_route_28,2026-12-24,top,6_final,-22.4,-76.6,37.4,,0,3820.6,"one clock buffer at the crossing registers; sign-off setup -10.6 ps at 3 endpoints, 8 slew pins, VSS drop 5.8% at the south edge"
flat_top_3,2026-12-24,top,flat timing,-28.1,-237.0,15.2,,,,"ecf_top_route_28 through twelve tiles; shift hold +15.2 ps SS, +9.5 ps FF; loop +186.2 ps in every instance"
ecf_top_route_29,2026-12-24,top,6_final,-2.3,-13.2,26.8,,0,,"south strip's rows start one row up; sign-off IR passes on both rails, setup -34.0 ps at 201 endpoints, 35 slew pins on the scan_en tree"
ecf_top_route_30,2026-12-24,top,6_final,-61.8,-300.8,26.6,,0,4318.5,"run 29 with the scan_en tree's slews repaired in the last stage with the constant lifted; committed flow; placed +29.0 ps"
flat_top_4,2026-12-24,top,flat timing,-48.4,-185.5,23.6,,,,"ecf_top_route_30 through twelve tiles; 21 endpoints; shift hold +23.6 ps SS, +9.5 ps FF; loop +186.2 ps in every instance"
ecf_top_route_31a,2026-12-24,top,6_final,-32.6,-77.6,42.5,,0,3637.1,"placed clock trunk, branches balanced on the placement estimate; far tiles 90 ps early once routed; sign-off setup -13.4 ps at 6 endpoints"
ecf_top_route_31b,2026-12-24,top,6_final,-23.4,-23.4,33.9,,0,3655.0,"branches balanced on global routes; sign-off setup -11.1 ps at a word of tile 9 (five delay cells from slew repair), 1 slew pin"
ecf_top_route_31c,2026-12-24,top,6_final,-257.7,-265.4,33.2,,0,4099.3,"delay cells barred but for hold; slew repair on every net in the last stage buffered a north-west stream round the west and north strips"
ecf_top_route_31d,2026-12-24,top,6_final,37.2,0.0,33.2,,0,4084.4,"last stage's slew repair on the scan enable's tree alone; sign-off setup -40.3 ps on the reset, 6 slew pins on notch-channel climbs"
ecf_top_route_31e,2026-12-24,top,6_final,19.8,0.0,33.2,,0,4101.3,"slew repair with the nets into the tiles held; sign-off setup -55.0 ps, 8 slew pins; the flow's extraction left out via resistance"
ecf_top_route_31f,2026-12-24,top,6_final,-238.3,-242.8,47.9,,0,4095.0,"last stage extracted by the open extractor with via resistance; flow and sign-off agree (-238.4 ps)"
ecf_top_route_31g,2026-12-24,top,6_final,-15.0,-15.0,36.1,,0,3872.8,"notch channel's M3 and M5 cut at global routing (-29.7 ps on the crossing start alone), then branches trimmed on extracted wires; run 31 cuts M3 alone"
ecf_top_route_31h,2026-12-24,top,6_final,-20.5,-20.5,44.0,,0,3682.5,"setup repair at high effort to every end within reach"
ecf_top_route_31i,2026-12-24,top,6_final,8.8,0.0,43.9,,0,3689.7,"last stage repairs in rounds on extracted wires; sign-off setup +8.6 ps, 10 slew pins at hold cells"
ecf_top_route_31j,2026-12-24,top,6_final,-114.6,-458.9,44.7,,0,3725.0,"slew repair in every round; the words of tile 9 lost 115 ps along the channel between rows 2 and 3"
ecf_top_route_31,2026-12-24,top,6_final,31.9,0.0,42.6,,0,3749.2,"words of slots 8 and 9 staged in the spine; committed flow, rebuilt from empty in the same figures; sign-off slack +48.8 ps, hold +20.0 ps, electrical passes"
flat_top_5,2026-12-24,top,flat timing,35.1,0.0,28.0,,,,"ecf_top_route_31 through twelve tiles on sign-off's parasitics; FF func +184.9 ps, hold +9.3 ps; shift passes; loop +192.8 ps in every instance"
ecf_top_strips_1,2026-12-24,top,6_final,-1154.7,,,9,0,,"utilization attempt 1: strips sized for the cells after repair of run 31, streams of slots 10 and 11 in a new upper strip; 59.6% routed; the last stage diverged (not adopted)"
ecf_top_strips_2,2026-12-24,top,6_final,-1361.1,,,,0,,"attempt 1's last stage with the nets into the upper strip's buffers held in slew repair; 58.8% routed"
ecf_top_strips_3,2026-12-24,top,6_final,-515.0,-1069.2,,67,0,,"attempt 1 with a fourth upper row; 56.4% routed; repair on global routes left 67 tracks of overflow and -159.3 ps"
ecf_top_strips_5,2026-12-24,top,6_final,6.2,,49.5,67,0,,"utilization attempt 2: attempt 1's route stage with the last stage's slew repair holding nets that cross a tile row; 56.1% routed; 2 slew pins"
ecf_top_strips_7,2026-12-24,top,6_final,5.8,0.0,47.2,199,0,,"attempt 2 from the floorplan; 57.2% routed; sign-off slack (+6.1 ps) and electrical pass, full sign-off not run; not adopted"
ecf_top_signoff_4,2026-12-24,top,sign-off,48.8,0.0,20.0,,0,3749.2,"on ecf_top_route_31 rebuilt clean: SIGNOFF PASS, 29 checks passed; IR 1.31%; figures written with --record"
release_1,2026-12-24,both,make signoff,48.8,0.0,20.0,,0,3749.2,"clean clone of d282b75, empty build: SIGNOFF PASS ecf_tile (28) and ecf_top (30), own checks pass, make exit 0; tile --release PASS"
ecf_top_strips_8,2026-12-24,top,6_final,10.6,0.0,50.3,86,23,3632.1,"utilization attempt 3: strips sized from run strips_7's growth, stream rows counted only under their streams; 61.1% routed; 23 router violations at row 2's north edge (not adopted)"
ecf_top_strips_9,2026-12-24,top,6_final,26.6,0.0,31.1,17,17,3652.6,"as 8, and the words of row 3 run west along the north channel; 61.4% routed; 17 router violations at row 3's pins, beside M5 supply stacks"
ecf_top_strips_10,2026-12-24,top,3_pdn,,,,,,,"as 9 with the north channel counted on M4 and M6 (6.75 um); the extra M8 pair over the north channel had no room; stopped"
ecf_top_strips_11,2026-12-24,top,6_final,47.9,0.0,48.7,1,17,3714.9,"as 9 with the north channel two rows wider; 62.4% routed; the same 17 violations at the same places"
ecf_top_strips_12,2026-12-24,top,6_final,15.6,0.0,48.9,0,0,3708.6,"as 9 with M5 supply straps cut back to the strips; 62.3% routed; sign-off slack +15.5 ps, electrical and IR (1.60%) pass"
ecf_top_strips_13,2026-12-24,top,6_final,32.0,0.0,49.8,47,0,3732.3,"as 8 with M5 supply straps cut back; 62.8% routed; 47 edges over capacity after the route stage's repair (not adopted)"
ecf_top_route_32,2026-12-24,top,6_final,15.6,0.0,48.9,0,0,3708.6,"committed flow of utilization attempt 3, as strips_12 (route stage reproduced bit for bit); 62.3% of the strips after routing"
flat_top_6,2026-12-24,top,flat timing,13.6,0.0,28.0,,,,"ecf_top_route_32 through twelve tiles on sign-off's parasitics; FF func +164.0 ps, hold +9.3 ps; shift passes; loop +192.8 ps in every instance"
ecf_top_signoff_5,2026-12-24,top,sign-off,15.5,0.0,20.1,,0,3708.6,"on ecf_top_route_32 with --record: 28 checks passed, levels failed (the tile GDS in the build folder was not the one its sign-off judged); rerun after re-merging with the judged tile GDS not finished in the session"
ecf_top_signoff_6,2026-12-24,top,sign-off,15.5,0.0,20.1,,0,3708.6,"on ecf_top_route_32 with --record and the tile GDS that the tile sign-off judged: SIGNOFF PASS, 29 checks; IR 1.598% VDD, power 130.4 mW at TT"
ecf_top_skew_2a,2026-12-24,top,6_final,33.3,0.0,43.8,,0,3614.8,"delay cells of the clock balance chosen at SS and FF (SLVT for branches early at FF); skew 58.2 ps SS, 28.8 ps FF; 60.8% routed, outside 61-63%"
ecf_top_skew_2b,2026-12-24,top,6_final,3.6,0.0,35.7,2,0,3830.8,"as 2a with the spine at 19 rows and delay buffer removal on the routed database; skew 35.2/41.5 ps; tree target rose to 576.7 ps, 1,663 setup buffers at the route stage; 65.5% routed (not adopted)"
ecf_top_skew_2c,2026-12-24,top,6_final,33.6,0.0,44.7,,0,3573.9,"as 2b on run 32's floorplan, target following the branches without delay buffers; skew 34.8/40.8 ps; 60.1% routed"
ecf_top_skew_2d,2026-12-24,top,6_final,32.0,0.0,41.9,0,0,3574.6,"as 2c with every strip the nearest whole number of rows; skew 46.0/27.1 ps; 62.7% routed; sign-off slack, electrical, routing and clocks pass"
ecf_top_skew_3a,2026-12-24,top,6_final,23.9,0.0,42.5,0,0,3534.8,"as 2d with clock junctions in the upper strip; mean arrival 496.2 ps at SS (521.5 in 2d), skew 55.9/30.4 ps; 62.0% routed (not adopted)"
ecf_top_route_33,2026-12-24,top,6_final,32.0,0.0,41.9,0,0,3574.6,"committed flow of skew attempt 2, as skew_2d (DEF identical); die 371.520 x 395.550 um; 62.7% of the strips after routing; skew 46.0 ps SS, 27.1 ps FF; 1,120 hold buffers in the last stage"
flat_top_7,2026-12-24,top,flat timing,37.8,0.0,28.0,,,,"ecf_top_route_33 through twelve tiles on sign-off's parasitics; FF func +209.2 ps, hold +9.3 ps; shift passes; loop +192.8 ps in every instance"
ecf_top_signoff_7,2026-12-24,top,sign-off,37.9,0.0,20.1,,0,3574.6,"on ecf_top_route_33 with --record: SIGNOFF PASS, 29 checks; IR 1.602% VDD, 1.057% VSS; port skew 34.9 ps SS, 15.8 ps FF; power 130.6 mW at TT"
release_2,2026-12-24,both,sign-off,37.9,0.0,9.3,,0,3574.6,"make signoff on a clean clone of e80686a with an empty build folder: SIGNOFF PASS on ecf_tile and ecf_top (layouts equal runs ecf_tile_route_3 and ecf_top_route_33), own checks pass"
ecf_top_bench_reset_crossing_1,2026-12-24,top,bench,,,,,,,"reset_crossing hung at the 30 us watchdog in the team's simulator on a wait for $realtime alone, which only Verilator wakes; the wait now checks the time at every clk edge; all eleven runs pass in both simulators, and make tile-passes takes reset_crossing again"
ecf_tile_spares_1,2026-12-24,tile,6_final,40.8,0.0,8.3,,0,5223.9,"placement to last stage on the floorplan of ecf_tile_route_3 with 304 spare cells in 16 groups; 32 spare flops on the clock tree and in 20 chains of at most 391; 71.3% routed; skew 22.1 ps SS, 16.1 ps FF; proved equal to the RTL with every spare in the netlist"
ecf_top_spares_1,2026-12-24,top,6_final,45.9,0.0,32.5,,0,3634.2,"floorplan to last stage with 308 spare cells in 14 groups and the tile views of ecf_tile_route_3; west strip 4.374 um, outline unchanged; 63.2% of 5,750.8 um2 routed, outside the 1% window (not adopted)"
ecf_top_spares_2,2026-12-24,top,6_final,35.8,0.0,43.8,,0,3636.8,"as spares_1 with one spine row for the spares out of the channel under it (9.72 um); outline unchanged; 62.2% of 5,851.2 um2 routed; skew 38.9 ps SS, 29.2 ps FF at the top's registers, 90.8 ps SS over the tiles' registers (tile 4 late)"
ecf_tile_signoff_spares_1,2026-12-24,tile,sign-off,57.3,0.0,5.8,,0,5191.6,"timing and layout groups on ecf_tile_spares_1: 13 checks passed (SIGNOFF PARTIAL); power 9.35 mW, IR 0.30%, skew 21.9 ps; 18 minutes"
flat_top_spares_2,2026-12-24,top,flat timing,37.5,0.0,1.9,,,,"ecf_top_spares_2 through twelve tiles of ecf_tile_spares_1; FF func +209.2 ps, hold +1.9 ps into tile 4's input registers (its branch 40 ps late); shift passes; loop +170.3 ps in every instance"
ecf_tile_scan_enable_1,2026-12-24,tile,6_final,31.3,0.0,9.4,,0,5179.4,"placed scan_en tree from ecf_tile_route_3's power grid: 281 cells in 4 levels, SE at 341.4 ps after the tester's change at SS (1,411.6 ps in 17 levels before); sign-off timing setup +46.6 ps, hold +10.3 ps"
ecf_top_scan_enable_1,2026-12-24,top,6_final,45.1,0.0,32.5,,0,3600.0,"placed scan_en trunk and tree from ecf_top_route_33's power grid with ecf_tile_route_3's views: 145 cells in 6 levels, at most 8 loads a junction, worst band 550.3 ps at SS (1,249.0 ps before); flat through ecf_tile_scan_enable_1 745.5 ps (2,344.2 ps); 63.2% of the strips after routing, over the 62% band"
ecf_top_pdn_1,2026-12-24,top,6_final,36.3,0.0,46.3,0,0,3567.9,"one VSS M8 strap of 1.6 um above the north channel in place of the pair, from run 33's 2_2_pins.odb at four threads; no pdngen warning; least M8 gap 2.040 um; 62.6% of the strips after routing"
ecf_top_pdn_ir_1,2026-12-24,top,sign-off (ir),,,,,,3567.9,"--only ir on ecf_top_pdn_1: IR 1.559% VDD, 1.068% VSS; SIGNOFF PARTIAL"
ecf_top_pdn_timing_1,2026-12-24,top,"sign-off (slack, clocks, electrical, grid)",54.4,0.0,20.3,,,3567.9,"on ecf_top_pdn_1: the four checks pass; port skew 36.4 ps SS, 15.6 ps FF; mean clk arrival 545.9 ps SS; SIGNOFF PARTIAL"
ecf_top_pdn_decks_1,2026-12-24,top,"sign-off (drc, lvs)",,,,,0,3567.9,"on ecf_top_pdn_1's GDS: drc and lvs pass; 304 of 1,520 windows, 23 along the north edge; 149,944 stock markers; SIGNOFF PARTIAL"
ecf_tile_route_4,2026-12-24,tile,6_final,31.8,0.0,8.3,,0,5223.0,"committed flow with the spare cells and the scan enable tree, at eight threads; 30,201 cells, 71.3% of the placeable area routed (61.9% at the floorplan); skew mean arrival 178.8 ps SS, 104.5 ps FF"
ecf_tile_signoff_4,2026-12-24,tile,sign-off,,,,,0,5223.0,"on ecf_tile_route_4 with --record: SIGNOFF PASS, 27 checks"
ecf_top_route_34,2026-12-24,top,6_route,,,,6429,,,"committed flow with spares and the scan enable tree, before the power grid change, against ecf_tile_route_4's views: global routing failed (GRT-0116), 1,065 nets across the west band beside tile 8 for 928 tracks; the output and word registers spread over the whole west strip"
ecf_top_route_35,2026-12-24,top,6_final,4.2,0.0,20.1,0,0,3715.6,"cluster output registers held beside their pins: routes clean, 63.5% of 5,851.2 um2 after routing, outside the 1% window"
ecf_top_route_36,2026-12-24,top,6_final,31.7,0.0,20.1,0,0,3665.0,"with the power grid change and one more spine row from its channel (9.45 um): 61.6% of 5,951.5 um2 after routing (44.7% placed); skew 46.2 ps SS, 27.4 ps FF; mean arrival 525.2 ps SS, 338.2 ps FF; die and notch unchanged"
ecf_top_signoff_8,2026-12-25,top,sign-off,33.7,0.0,20.2,,0,3665.0,"on ecf_top_route_36 with --record: SIGNOFF FAIL, 28 checks passed, electrical failed: 6 pins over the 320 ps slew limit at SS in both modes, worst chain_port_52/A 339.2 ps behind chain_delay_4716703 (336.9 ps); IR 1.593% VDD, 1.149% VSS; port skew 32.6 ps SS, 17.5 ps FF; power 131.7 mW at TT"
ecf_top_route_37,2026-12-25,top,6_final,31.9,0.0,20.2,0,0,3662.5,"run 36 with the last stage opening kept chain port nets over their slew limit to repair (3 opened): 0 slew and 0 load misses; 30,299 cells, 61.5% of 5,951.5 um2 after routing; 1,883 hold buffers; skew 46.2 ps SS, 27.5 ps FF; SLVT 8.9% (2,691), flat 12.0%; floorplan, placement, clock tree and routing stage equal run 36's"
ecf_top_signoff_9,2026-12-25,top,sign-off,33.7,0.0,20.2,,0,3662.5,"on ecf_top_route_37 with --record: SIGNOFF PASS, 29 checks; worst slew 309.2 ps at chain_port_7/A; IR 1.591% VDD, 1.149% VSS; port skew 32.6 ps SS, 17.6 ps FF; power 131.65 mW at TT"
flat_top_9,2026-12-25,top,flat timing,34.2,0.0,21.4,,,,"release_3: ecf_top_route_37 through twelve tiles of ecf_tile_route_4 on parasitics extracted as sign-off extracts them; FF func +207.0 ps, hold +9.9 ps; shift passes at SS and FF; loop +154.9 ps in every instance"
ecf_top_eco_bench_1,2026-12-24,top,bench,,,,,,,"release 1.2 bench and RTL (patches in eco/) in the team's simulator: 12 of 12 runs pass; registers and tile_mask fail on release 1.1's RTL as they must; release 1.1's eleven runs still pass on its own RTL"
ecf_top_eco_signoff_1,2026-12-24,top,sign-off,,,,,,,"signoff/ecf_top_eco.toml --only design,bench: design 14 of 14, bench 16 of 16, twelve runs in 15.2 s of Verilator; SIGNOFF PARTIAL"
ecf_top_eco_synth_1,2026-12-24,top,1_synth,3.5,0.0,,,,,"patched top with the patched SDC: 7,427 own cells (+115 on release 1.1's RTL), 3,643 registers (+25: 13 on hclk, 12 on clk); slack is synthesis' estimate before repair"
ecf_top_eco_route_1,2026-12-25,top,6_final,-417.6,-4405.1,,,0,3665.0,"ECO stage on ecf_top_route_36, spare cells only, allocated by type over all groups: the core copy's multiplexers in the spine and on release 1.1's capture buffer (384 ps slew); 144 spares, 217 nets rerouted, 0 router violations"
ecf_top_eco_route_2,2026-12-25,top,6_final,-242.6,-806.6,,,0,3665.0,"as route_1 with the capture enable and its complement on spare BUFx4 cells"
ecf_top_eco_route_3,2026-12-25,top,6_final,-196.3,-450.1,,,0,3665.0,"each multiplexer in its flop's group, the bit 23 and 31 gates beside their registers, decode and selects in the spine: hresetn to TILE_MASK misses"
ecf_top_eco_route_4,2026-12-25,top,6_final,20.4,0.0,20.1,,0,3665.0,"selects back in the west strip behind spare BUFx4, lane phase 2 behind its release buffer: 170 spares (25 flops), 244 nets touched, 526 rerouted; equivalent to the patched RTL, 12 of 12 bench runs and the scan shift pass on its netlist, frozen items unchanged; 64 slew and 4 load misses at SS (6 in release 1.1)"
ecf_top_eco_signoff_1,2026-12-25,top,"sign-off (frozen, goals)",,,,,,,"signoff/ecf_top_eco.toml on ecf_top_eco_route_4's first form: frozen 10 of 10, cells added, removed, moved and resized 0, 526 nets rerouted; the bench and size goals need checks that were left out"
ecf_top_eco_signoff_2,2026-12-25,top,"sign-off (frozen, slack, electrical, routing, crossings, clocks)",,,,,,3665.0,"on ecf_top_eco_route_4: frozen, slack (36 of 36), routing and crossings pass; electrical fails, 62 slew and 4 load misses at SS on nets to the spine groups and on spare x1 drivers; SIGNOFF FAIL"
ecf_top_eco_route_5,2026-12-25,top,6_final,31.8,0.0,20.1,,0,3667.7,"route_4 and a repair of the ECO's own nets, every other net and cell held and put back in place: 35 buffers in the strips (21 west, 14 spine) where fillers were taken out; 6 slew and 0 load misses at SS, release 1.1's own; equivalent to the patched RTL, 12 of 12 bench runs and the scan shift pass on its netlist"
ecf_top_eco_signoff_3,2026-12-25,top,"sign-off (frozen, goals)",,,,,,3667.7,"on ecf_top_eco_route_5: frozen 9 of 9 (ports, pins, pin order, outline, placement, V7 to M9), 35 cells added, 0 removed, moved or resized, 691 nets rerouted; the bench and size goals need checks that were left out"
ecf_top_eco_signoff_4,2026-12-25,top,"sign-off (timing and layout groups)",,,,,,3667.7,"on ecf_top_eco_route_5: slack 36 of 36, clocks 16 of 16, placement, structure, grid, crossings, routing and macros pass; electrical fails on 6 slew pins of release 1.1's scan chain delay cells (0.339 ns at most, limit 0.32); SIGNOFF FAIL"
release_3,2026-12-25,both,sign-off,33.7,0.0,9.8,,0,3662.5,"make signoff on a clean clone of bf133f5 with an empty build folder: SIGNOFF PASS on ecf_tile and ecf_top (layouts equal runs ecf_tile_route_4 and ecf_top_route_37), own checks pass; signoff --release passes on both; model check leaves 3 tile figures open"
model_check_tile_1,2026-12-25,tile,hand-off views,,,,,,,"the tile's hand-off views written in sessions of their own from the routed database with the hand-off parasitics and the view hook: 0 of 394 figures unexplained at SS, TT and FF (3, 2 and 1 with the flow's views); the top's views pass on them, 0 of 3,192"
ecf_top_eco_route_6,2026-12-25,top,6_final,31.9,0.0,20.2,,0,3665.2,"the ECO stage on release 1.1's ecf_top_route_37: the same 170 spare cells (25 flops) and 35 added buffers as route_5, 279 nets touched, 0 router violations; equivalent to the patched RTL"
ecf_top_eco_signoff_5,2026-12-25,top,sign-off,33.7,0.0,20.2,,0,3665.2,"signoff/ecf_top_eco.toml --record on ecf_top_eco_route_6: SIGNOFF PASS, 30 checks; 35 cells added, 0 removed, moved or resized, 642 nets rerouted; IR 1.59%; DRC on 304 of 1,520 windows"
flat_eco_1,2026-12-25,top,flat timing,34.2,0.0,21.4,,,,"ecf_top_eco_route_6 through twelve tiles of ecf_tile_route_4 on parasitics extracted as sign-off extracts them; FF func +208.1 ps, hold +9.9 ps; shift passes at SS and FF; loop +154.9 ps in every instance"
release_4,2026-12-25,both,sign-off,33.7,0.0,20.2,,0,3665.2,"make signoff-eco on a clean clone of 06af0a9 with an empty build folder: SIGNOFF PASS on ecf_tile and on ecf_top_eco (layouts equal ecf_tile_route_4, ecf_top_route_37 and ecf_top_eco_route_6), own checks of release 1.2 pass; signoff --release passes on ecf_top_eco; model check 0 unexplained at both levels"
ecf_top_eco_drc_2,2026-12-25,top,sign-off (drc),,,,,0,,"signoff/ecf_top_eco.toml --only drc --seed 2 on ecf_top_eco_route_6: another draw of 304 of the 1,520 windows, 0 violations"
flat_eco_2,2026-12-25,top,flat timing,34.2,0.0,21.4,,,,"flat_eco_1's netlists and parasitics with the unconstrained endpoints judged: 253 in each func session, every one the SI pin at the head of a chain whose input is a false path in func, 0 in shift; FF func +208.1 ps, hold +9.9 ps; loop +154.9 ps in every instance; dropping the chain inputs' false path or adding one from xtal_data[0] fails the run"
hold_cells_1,2026-12-25,both,figures,,,,,,,"hold cells of ecf_tile_route_4 and ecf_top_eco_route_6: tile 5,324 of 30,201 cells, 317.2 um2, 84.6 uW (5,070 at SI, 204 at D, 50 at inverters and a buffer); top 8,756 of 30,334, 607.8 um2, 1.10 mW (5,307 at D, 2,657 at SI, 359 at tile in_data pins, 433 elsewhere), 355 chain delay cells and 954 port buffers resized to delay cells apart"
ecf_tile_chain_hold_1,2026-12-25,tile,5_cts (tree only),,,,,,,"scratch session: the tree of the clock tree stage on ecf_tile_route_4's placed database, SI hold before repair at FF, func with scan_en free and shift alike: 3,499 of 7,812 SI pins below 8 ps, none of the 1,676 links inside one leaf (worst 11.5 ps); nominal skew within 3.3 ps on nine links in ten, the loss is the derate credit of unshared tree"
ecf_tile_chain_hold_2,2026-12-25,tile,5_cts (tree only),,,,,,,"as ecf_tile_chain_hold_1 with the chains stitched again by clock tree leaf: links across leaves 6,027 to 320, SI pins below 8 ps at FF 3,499 to 188; link wire 15.9 to 21.4 mm"
ecf_tile_chain_order_1,2026-12-25,tile,6_final,29.9,0.0,11.2,,0,4991.2,"chains stitched again by leaf at the clock tree stage: NOT-EQUIVALENT at out_word[13], the chain joined its scan_out path at a repair buffer that also drove functional loads"
ecf_tile_chain_order_2,2026-12-25,tile,6_final,27.2,0.0,11.5,,0,4977.7,"scan_out path joined after the last shared cell: equivalent, but scan chains FAIL, chain 1 of 391 flops inverts 392 times"
ecf_tile_chain_order_3,2026-12-25,tile,6_final,39.6,0.0,10.6,,0,4983.9,"an inverter at the last flop where the port paths invert oddly (3 chains): 1,096 hold cells, 68.8 um2 (5,324 and 317.2 in ecf_tile_route_4), 508 on SI pins (5,070); 26,098 cells, 68.5%; loop 87.1 ps; equivalent, scan shift and routed chain check pass"
ecf_top_chain_hold_1,2026-12-25,top,5_cts (tree only),,,,,,,"scratch session on ecf_top_chain_order_1's placed database: SI hold before repair at FF against the top's 20 ps margin, 1,849 pins below with the chains as placed and 2,546 stitched again; links inside one leaf have a median of 17.1 ps"
ecf_top_chain_base_1,2026-12-25,top,6_final,15.6,0.0,20.3,,0,3651.1,"the RTL with the tile mask folded in (defd07c), chains as placed, tile of ecf_tile_route_4: 9,719 hold cells, 633.9 um2, 2,619 on SI pins; 31,369 cells, 61.8%"
ecf_top_chain_order_2,2026-12-25,top,6_final,31.0,0.0,20.3,,0,3681.5,"as ecf_top_chain_base_1 with the tile of ecf_tile_chain_order_3 and the top's chains as placed: 9,145 hold cells, 592.8 um2, 2,803 on SI pins; 31,324 cells, 62.3%"
ecf_top_chain_order_1,2026-12-25,top,6_final,34.7,0.0,20.2,,0,3678.7,"both levels stitched again by leaf, tile of ecf_tile_chain_order_3: 9,564 hold cells, 616.2 um2, 3,082 on SI pins; 31,447 cells, 62.2%; shift hold 20.2 ps; equivalent, scan shift through 253 chains and routed chain check pass"
ecf_tile_chain_signoff_1,2026-12-25,tile,"sign-off (slack, electrical)",47.5,,12.0,,,4983.9,"signoff/ecf_tile.toml --only slack,electrical on ecf_tile_chain_order_3: both pass, SIGNOFF PARTIAL"
ecf_top_chain_signoff_1,2026-12-25,top,"sign-off (slack, electrical)",48.6,,20.2,,,3678.7,"signoff/ecf_top.toml --only slack,electrical on ecf_top_chain_order_1 with the tile views of ecf_tile_chain_order_3: both pass, SIGNOFF PARTIAL"
flat_chain_order_1,2026-12-25,top,flat timing,44.3,0.0,12.0,,,,"ecf_top_chain_order_1 through twelve tiles of ecf_tile_chain_order_3 on parasitics extracted as sign-off extracts them; FF func and shift hold +12.0 ps; loop +137.0 ps in every instance; unconstrained endpoints only the 253 chain heads in func, as the flat check allows"
flat_hold_1,2026-12-25,top,flat timing,,,,,,,"hold at FF per end on ecf_top_route_37 and ecf_tile_route_4 with the parasitics of flat_top_9: top to tile pins at most 0.2 ps worse flat than with the tile's view on ends under 100 ps of slack; inside the tiles flat reads at most 0.2 ps worse than the tile alone on the same parasitics and 5.7 ps worse than the tile on its own flow's parasitics"
ecf_top_hold_1,2026-12-25,top,6_final,15.6,0.0,20.3,2,0,3651.1,"folded RTL (defd07c), flow unchanged, hold margin 20 ps: 31,369 cells, 11,211 hold cells (752.0 um2), 5,117 of them into the pin registers, 2,224 into the stream stages, 2,592 into scan inputs"
ecf_top_hold_2,2026-12-25,top,6_final,31.5,0.0,8.2,6,0,3500.2,"budgets read again on estimated and extracted wires, minimum budgets from the fast corner's nearest register, hold margin 2 ps: 27,515 cells, 6,648 hold cells (499.5 um2); crystal pins 49.6 ps over at FF; the route stage padded 2,988 ends that met the margin"
ecf_top_hold_3,2026-12-25,top,6_final,38.2,0.0,6.9,,0,3527.1,"run 2 with the spine's stream stages in leaf groups of their own, balanced 30 ps early at SS: the east group stayed late, the west group still lagged its pin registers at FF; 26,995 cells; a slew miss stayed through three rounds; not kept"
ecf_top_hold_4,2026-12-25,top,6_final,-754.4,-884.2,2.3,1,0,3406.5,"budgets from the register nearest the mean at both corners (as before), hold repair pads only ends below the margin: 3,190 hold cells (270.4 um2), none at the stream stages or word pipes; slew repair of the last stage put 52 buffers on the stream of tile 11 between its upper strip buffers"
ecf_top_hold_5,2026-12-25,top,6_final,-275.6,-275.6,2.1,1,0,3407.7,"run 4 with the last stage also holding buffered stream runs: slew repair then detoured a word of slot 5 (-119.1, -169.7, -334.6 ps in rounds 1 to 3)"
ecf_top_hold_6,2026-12-25,top,6_final,34.0,0.0,0.1,1,0,3401.3,"the last stage repairs only nets over their slew or load limit: 24,535 cells, 3,172 hold cells (269.3 um2); crystal pins still 29.8 ps over the margin at FF"
ecf_top_hold_signoff_1,2026-12-25,top,sign-off (timing),33.1,0.0,0.1,,,3401.3,"signoff --only timing on ecf_top_hold_6: 8 checks pass; flow less sign-off at the crystal pins +0.4 ps FF, -4.6 ps SS, register paths within 0.4 ps"
ecf_top_hold_7,2026-12-25,top,6_final,34.0,0.0,3.0,1,0,3345.7,"run 6 with the last stage taking out 720 delay cells whose ends keep the margin plus 2 ps at both corners, and routing again until hold is back at the margin (2 rounds): 23,827 cells, 2,464 hold cells (213.7 um2), 2,009 of them into the pin registers, 0 into stream stages and word pipes, 23 into scan inputs; 0 router violations"
ecf_top_hold_signoff_2,2026-12-25,top,sign-off (timing),33.0,0.0,3.0,,,3345.7,"signoff --only timing on ecf_top_hold_7: 8 checks pass; hold 3.0 ps FF, 16.7 ps SS; port skew 31.9 ps; crystal pins flow less sign-off +0.4 ps FF, -4.6 ps SS"
ecf_top_hold_power_1,2026-12-25,top,sign-off (power),,,,,,3345.7,"signoff --only power on ecf_top_hold_7: 131.56 mW on the workload with each ecf_tile at 9.336 mW (131.65 mW on ecf_top_route_37, goal 131.7 mW)"
flat_hold_2,2026-12-25,top,flat timing,19.8,0.0,6.3,,,,"make flat-timing on ecf_top_hold_7 through twelve tiles of ecf_tile_route_4: SS func +19.8 ps setup, +16.6 ps hold; FF func +190.2 ps, hold +6.3 ps; shift passes at SS and FF; loop +154.9 ps in every instance"
ecf_top_hold_8,2026-12-25,top,6_final,33.5,0.0,3.1,1,0,3329.8,"run 7 with each delay cell that stays sized down in the same pass as the removal: 325 taken out, 1,673 smaller; 24,222 cells"
ecf_top_hold_9,2026-12-25,top,6_final,33.8,0.0,3.0,1,0,3314.6,"run 7 with the delay cells that stay sized down after the removal pass: 720 taken out, 1,344 of 1,905 smaller; 23,827 cells, 2,464 hold cells (182.6 um2), 2,009 of them into the pin registers; crystal pins 3.7 ps of hold slack at least, 10.5 ps on average at FF; 0 router violations; floorplan check utilization 56.1% against 62%"
ecf_top_hold_signoff_3,2026-12-25,top,sign-off (timing),32.9,0.0,2.6,,,3314.6,"signoff --only timing on ecf_top_hold_9: 8 checks pass"
ecf_top_hold_power_2,2026-12-25,top,sign-off (power),,,,,,3314.6,"signoff --only power on ecf_top_hold_9: 131.53 mW on the workload with each ecf_tile at 9.336 mW"
flat_hold_3,2026-12-25,top,flat timing,20.9,0.0,5.3,,,,"make flat-timing on ecf_top_hold_9 through twelve tiles of ecf_tile_route_4: SS func +20.9 ps setup, +16.6 ps hold; FF func +190.4 ps, hold +5.3 ps; shift passes at SS and FF; loop +154.9 ps in every instance; make top-equiv: equivalent"
ecf_tile_route_5,2026-12-25,tile,6_final,35.4,0.0,11.1,,0,4970.6,"folded main line with the chain order by clock tree leaf and each chain's output buffer moved to its new last flop, hold margin 8 ps: 1,084 hold cells (68.1 um2), 26,085 cells, loop 75.6 ps in the flow's estimate"
ecf_tile_signoff_5,2026-12-25,tile,sign-off,50.7,0.0,11.9,,0,4938.2,"on ecf_tile_route_5: every check passes but record (cell area 4,938.2 against 5,190.7 recorded), which the recorded figures of this run then cure; goals met: cell area 4,938.2 um2 (at most 5,000), power 9.31 mW (at most 9.34)"
ecf_top_route_38,2026-12-25,top,6_final,33.2,0.0,3.2,,0,3198.6,"tile of ecf_tile_route_5, the chain order and the hold margins of ecf_top_hold_9 together: 3,198.6 um2, 54.1% of the strips; the folded mask logic widened the west band by 1.728 um, so the die grew to 373.248 um and the outline of release 1.1 was lost; own checks passed but for utilization and placement setup (-47.9 ps)"
ecf_top_signoff_10,2026-12-25,top,sign-off (partial),,,,,,3198.6,"on ecf_top_route_38: every check up to LVS passed; stopped before DRC because the outline had changed"
ecf_top_route_39,2026-12-25,top,6_final,51.2,0.0,3.4,,0,3344.5,"run 38 with the west band held at release 1.1's width: die 371.520 x 395.550 um as in release 1.1, 1,792 hold cells (139.3 um2) and 278 chain input delay cells, 56.2% of the strips, placement setup -24.0 ps (both in signoff/pending)"
flat_39,2026-12-25,top,flat timing,46.5,0.0,6.6,,,,"ecf_top_route_39 through twelve tiles of ecf_tile_route_5 on parasitics extracted as sign-off extracts them; FF func +210.5 ps, hold +4.3 ps; shift passes at SS and FF; loop +142.2 ps in every instance; 253 unconstrained endpoints, all chain heads"
ecf_top_signoff_11,2026-12-25,top,sign-off,53.5,0.0,0.1,,0,3344.5,"on ecf_top_route_39 with --record: every check passes but levels, because the tile's report was ecf_tile_signoff_5's, which failed only its record; goals met: cell area 3,344.5 um2 (at most 3,420), power 131.29 mW (at most 131.7); hold at FF +0.1 ps at the crystal pins"
hold_cells_2,2026-12-25,both,figures,,,,,,,"make hold-cells on ecf_tile_route_5 and ecf_top_route_39 with the power of ecf_tile_signoff_5 and ecf_top_signoff_11: tile 1,084 hold cells (68.1 um2, 81.5 uW), top 1,792 (139.3 um2, 251.4 uW) and 278 chain input delay cells"
release_5,2026-12-25,both,sign-off,53.5,0.0,0.1,,0,3344.5,"make signoff THREADS=8 on a clean clone of c71e232 with an empty build folder: SIGNOFF PASS on ecf_tile and ecf_top (layouts equal ecf_tile_route_5 and ecf_top_route_39), own checks pass with two items open in signoff/pending; make handoff model-check: 0 unexplained at both levels; signoff --release passes on both"
flat_probe_1,2026-12-25,top,flat timing (scratch),,,11.9,,,,"scratch session of flat timing at FF func on release_5's layouts: the tile sign-off's five worst hold ends read 11.9 to 12.5 ps in all twelve instances, as in the tile alone; worst end inside any tile 11.9 ps (tile[11] u_seed.candidate[16] SI)"
ecf_top_reset_band_1,2026-12-25,top,4_place,59.0,0.0,,10660,,2735.2,"release 1.3's floorplan with the core reset's bypass held through the synchronizer's inverter and the reset gates moved between band regions before global placement: placement +59.0 ps, but the global placer ran 360 iterations to 644,765 um of wire (599,382 um without the region move) and global routing overflowed 10,660 tracks at -96.4 ps; not taken further"
ecf_top_reset_band_2,2026-12-25,top,6_final,45.3,0.0,2.3,,0,3299.0,"the bypass held and the core reset's gates moved to their loads' band after global placement: placement +53.1 ps (-24.0 in ecf_top_route_39), global route there +70.1 ps, clock tree stage +20.9 ps, routing stage +25.7 ps after repair, last repair +45.3 ps SS and +208.7 ps FF; 23,728 cells, 55.4% of the strips, 1,507 hold cells (127.5 um2) and 271 chain input delay cells; equivalence, flow and target checks pass but for utilization; signoff --only slack,electrical passes with setup +50.2 ps and hold +2.0 ps; signoff --early on the placed DEF passes"
ecf_top_hold_ref_1,2026-12-25,top,scratch timing,47.2,0.0,0.1,,,3344.5,"scratch sessions on ecf_top_route_39's routed database: with both corners in one mode the budgets take tile[4].u_word_pipe0.word[11] at both, and the crystal pins read hold +3.3 ps against sign-off at FF and -3.3 ps at SS; FF's register for the minimum budgets and SS's for the maximum (as ecf_top_hold_2) read SS hold -6.4 ps and FF setup +10.5 ps; a mode for each corner, read with the other mode's clocks ideal, takes sign-off's registers at both and reads every crystal pin within 0.1 ps of sign-off, but the crossing start and majority registers (hold -4.6 ps FF, -8.5 ps SS)"
ecf_top_hold_ref_2,2026-12-25,top,6_final,42.1,0.0,3.0,,0,3289.9,"ecf_top_route_39's placement rerun from the clock tree stage with a mode for each corner: 22,358 cells, 55.3% of the strips, 1,344 hold cells kept in the last stage; flow check passes but the pending placement estimate; routed netlist equivalent to the RTL"
ecf_top_hold_ref_signoff_1,2026-12-25,top,sign-off (slack and electrical),46.3,0.0,2.6,,,3289.9,"signoff --only slack,electrical on ecf_top_hold_ref_2: both pass; hold +2.6 ps at FF at the crystal pins, which the flow reads +0.4 ps better (FF reference register tile[5].u_word_pipe1.word[17] against the flow's tile[8].u_stream_pipe.tile_data[95]), SS hold +0.1 ps and SS setup -0.2 ps apart"
ecf_top_pins_1,2026-12-25,top,6_route,-56.3,-162.9,10.6,"116% at (8.0, 283.9) um",,,"every pin placed by the pin stage, lanes and AHB-Lite packed 0.288 um apart at the west strip's middle; global routing overflowed the west band beside tile 8 (GRT-0116); figures of the clock tree stage"
ecf_top_pins_2,2026-12-25,top,6_final,47.3,0.0,3.5,,0,3306.7,"lanes spread over the west strip's lower half, fabric port over its upper half; every pin where the committed pin plan puts it at the pin, placed and routed stages; placement estimate -102.9 ps"
ecf_top_pins_3,2026-12-25,top,6_final,47.3,0.0,3.5,,0,3306.7,"ecf_top_pins_2 again from the pin stage on: every DEF from 2_2_pins to 6_final equal to run 2's to the byte"
ecf_tile_chain_loop_1,2026-12-25,tile,6_final,31.8,0.0,8.3,,0,5223.0,"current commit with the re-stitch by clock tree leaf left out of the clock tree stage (local edit), from the floorplan at 4 threads: 6_final.def equal to ecf_tile_route_4's; loop 107.6 ps; setup repair at the tree started at +24.2 ps and was taken back; hold cells at D pins 180 after the tree, 204 final"
ecf_tile_chain_loop_2,2026-12-25,tile,6_final,35.4,0.0,11.1,,0,4970.6,"committed flow run again from the floorplan: 6_final.def equal to ecf_tile_route_5's; loop 75.6 ps; setup repair at the tree started at -159.3 ps (scan_out[2]), resized 2,955 cells and removed 226 buffers, rebuffer2541 of the loop's broadcast among them; hold cells at D pins 178 after the tree, 462 final, 219 of them from the routing stage's hold repair, nearly all on ends that met the margin"
ecf_tile_chain_loop_probe_1,2026-12-25,tile,5_cts (tree only),,,,,,,"scratch sessions of the clock tree stage on the placed database, stopped after the re-stitch, placement estimates: 13 of 20 scan_out ports below zero at SS (worst -196.2 ps), 6 register ends below 5 ps (worst -18.5 ps), 384 links over 10 um (1 without the re-stitch); after setup repair 121 D pins below 8 ps of hold at FF (124 without the re-stitch)"
ecf_tile_chain_loop_3,2026-12-25,tile,6_final,29.9,0.0,11.4,,,5004.0,"re-stitch keeping each chain's last flop, links over 15 um buffered (227): setup repair at the tree from +15.6 ps, 2,042 cells resized; loop 63.1 ps; overwritten before its hold cells and router violations were counted"
ecf_tile_chain_loop_4,2026-12-25,tile,6_final,22.5,0.0,11.5,,0,5013.4,"as ecf_tile_chain_loop_3, links also buffered from flops under 60 ps of setup slack (453 in all) and hung on a buffer that repair gave a QN alone: setup repair at the tree from +20.8 ps, 1,000 cells resized; loop 104.0 ps; 1,018 hold cells, 436 at D pins; 26,347 cells, 4,981.1 um2 without taps; equivalent, scan shift, routed chain check and flow check pass; not kept"
ecf_tile_chain_loop_5,2026-12-25,tile,6_final,27.1,0.0,10.6,,0,4985.3,"re-stitch keeping each chain's last flop, links hung on a buffer that repair gave a QN alone, none buffered: setup repair at the tree from +2.2 ps, 1,157 cells resized; loop 67.5 ps"
ecf_tile_chain_loop_6,2026-12-25,tile,6_final,21.8,0.0,11.5,,0,4974.8,"as ecf_tile_chain_loop_3, links also hung on a buffer that repair gave a QN alone: setup repair at the tree from +19.1 ps, 1,755 cells resized; loop 80.9 ps"
ecf_tile_chain_loop_timing_1,2026-12-25,tile,timing (tile alone),,,,,,,"6_final.def of each chain_loop run extracted as flat timing extracts the tile and timed alone at SS with the functional constraints: loop +154.9 ps (_1), +142.2 (_2), +148.8 (_4), +119.5 (_5), +136.0 (_6), equal to the flat loop report for _1 and _2; setup WNS 38.5, 50.3, 32.0, 44.1 and 30.3 ps"
ecf_tile_chain_loop_signoff_1,2026-12-25,tile,"sign-off (slack, electrical)",32.5,,12.2,,,,"signoff/ecf_tile.toml --only slack,electrical on ecf_tile_chain_loop_4: both pass, SIGNOFF PARTIAL; worst setup u_sum.upper_sum[1] to u_sum.cluster_et[1]"
ecf_tile_chain_loop_power_1,2026-12-25,tile,sign-off (power),,,,,,,"signoff/ecf_tile.toml --only power on ecf_tile_chain_loop_4: 9.385 mW on the workload, over the goal of 9.34 mW (9.31 mW in ecf_tile_signoff_5)"
ecf_top_route_40,2026-12-25,top,6_final,23.0,0.0,2.1,1921,0,3286.4,"outline attempt 1: strips from growth measured on ecf_top_route_39 without taps (south 45 rows, spine 17, upper 4, west 4.320 um), die 371.520 x 394.200 um, 5,440.3 um2 of strips; 60.4% after the last repair; placement overflowed 1,921 upright tracks in the west strip beside the merge (118%), whose words had exactly the band's tracks; not kept"
ecf_top_route_41,2026-12-25,top,6_final,25.7,0.0,3.7,1,0,3172.6,"outline attempt 2: the west band's words take half of its strip's tracks (band 12.096 um), the upper strip three rows, the north M8 strap narrowed to the die edge; die 373.248 x 393.930 um, 5,350.9 um2 of strips; 59.3% after the last repair"
ecf_top_route_42,2026-12-25,top,6_final,45.8,0.0,2.2,2,3,3351.2,"outline attempt 3: growth measured on run 41 (south 43 rows, spine 16), with the pin plan, the placement stage's reset gates and the reference register at each corner; die 373.248 x 393.120 um, 5,161.0 um2 of strips; 64.9%, spine 69.0%; three router violations in the VSS grid (V7 cut and M7 spacing at 70.45, 204.10 um); not kept"
ecf_top_route_43,2026-12-25,top,6_final,39.5,0.0,2.3,2,0,3284.4,"release 1.4 layout: attempt 2's outline with the pin plan, the placement stage's reset gates and the reference register at each corner; 61.4% of 5,350.9 um2 of strips after the last repair; placement +52.3 ps; check-targets and check-flow pass"
release_6,2026-12-25,both,sign-off,43.4,0.0,2.2,2,0,3284.4,"make signoff THREADS=8 on a clean clone of 23b0a6e with an empty build folder: SIGNOFF PASS on ecf_tile and ecf_top (layouts equal ecf_tile_route_5 and ecf_top_route_43), own checks pass with nothing pending; flat SS func +38.3/+13.3 ps, FF +208.7/+3.7 ps, shift met, loop +142.2 ps in every instance; top 3,284.4 um2, 130.78 mW, IR 1.32%; make handoff model-check: 0 unexplained at both levels"
ecf_top_route_44,2026-12-25,top,6_final,40.8,0.0,3.1,6,0,3286.4,"configuration capture only at a rise of the synchronized RUN and rst_n bounded to the hclk copy of the core reset, on release 1.4's outline, pin plan and tile (ecf_tile_route_5); 61.4% of 5,350.9 um2 of strips after the last repair (53.8% placed); placement +46.3 ps; 1,237 hold cells and 233 chain input delay cells; check-targets and check-flow pass"
flat_44,2026-12-25,top,flat timing,48.8,0.0,14.5,,,,"ecf_top_route_44 through twelve tiles of ecf_tile_route_5, each session now failing on negative slack: FF func +212.9 ps, hold +4.7 ps; shift passes at SS and FF; loop +142.2 ps in every instance (+142.3 in tiles 0 and 1); the two new slack faults fail as they must (setup -326.2 ps at SS, hold -137.3 ps at FF)"
ecf_top_signoff_12,2026-12-25,top,sign-off,51.9,0.0,3.1,,0,3286.4,"make signoff on ecf_tile_route_5 and ecf_top_route_44: SIGNOFF PASS on the tile; the top passes every check but record (22 exceptions and 674 excepted endpoints against 20 and 672 recorded), hold at FF worst at xtal_bx0[2]; power 131.02 mW, IR 1.43%"
ecf_top_signoff_13,2026-12-26,top,sign-off,51.9,0.0,3.1,,0,3286.4,"signoff --record on ecf_top_route_44: SIGNOFF PASS, 29 checks, record not compared; its figures written to runs/signoff.csv; coverage 99.5% of lines and 99.2% of branches with the new reset case, mutants 90%"
release_7,2026-12-26,both,sign-off,51.9,0.0,3.1,6,0,3286.4,"make signoff THREADS=8 on a clean clone of cddcb7b with an empty build folder: SIGNOFF PASS on ecf_tile and ecf_top (layouts equal ecf_tile_route_5 and ecf_top_route_44), own checks pass with nothing pending; flat SS func +48.8/+14.5 ps, FF +212.9/+4.7 ps, shift met, loop +142.2 ps in every instance; top 3,286.4 um2, 131.02 mW, IR 1.43%; make handoff model-check: 0 unexplained at both levels; signoff --release passes on both levels"
