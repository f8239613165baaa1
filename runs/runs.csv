run,level,stage,WNS,TNS,hold,overflow,DRC,area,cells,description
lane_synthesis_memories,moorhen_lane,synthesis,,,,,,,,slang took the pipeline arrays as memories and synthesis stopped; --no-implicit-memories
lane_place_first,moorhen_lane,place,206.2,0,12.1,0.0142,,2732.0,18158,first placement with BLEND_BITS 8 and provisional flow constraints; FULL at SS; SLVT 38.6% of cells
lane_recover_power_trial,moorhen_lane,place,43.4,0,,,,,18158,repair_timing -recover_power on the first placement; 17 min and SLVT still 34.6%; not adopted
lane_dont_touch_scan_en,moorhen_lane,place,,,,,,,,global placement stopped on RSZ-3006 at scan_en behind dont_touch clock gates
lane_place_blend6,moorhen_lane,place,211.1,0,11.8,,,2830.4,16960,BLEND_BITS 6 variant for the size choice; FULL at SS
lane_place_blend8,moorhen_lane,place,211.8,0,12.0,,,3018.0,18388,BLEND_BITS 8 with SLVT moved to LVT at the floorplan; FULL at SS
lane_place_blend10,moorhen_lane,place,208.7,0,11.8,,,3178.2,19549,BLEND_BITS 10 variant for the size choice; FULL at SS
top_dont_touch_test_mode,moorhen_hdr,place,,,,,,,,global placement stopped on RSZ-3006 at test_mode behind dont_touch test muxes; dont_touch kept on the switch only
top_make_overhead,moorhen_hdr,floorplan,,,,,,,,33 min for 2 min of stages; exported shell-valued settings expanded once with :=
top_place_no_region,moorhen_hdr,place,28.8,0,34.5,,,,,bank logic 55 to 66% in its channel; FULL at SS on the BLEND_BITS 8 lane
top_place_region_off_grid,moorhen_hdr,place,,,,,,,,detailed placement stopped on DPL-0033 at region edges off the site grid
top_place_region,moorhen_hdr,place,41.2,0,33.5,,,,,bank logic 98.7% in its channel and under the pair; FULL at SS on the BLEND_BITS 8 lane
lane_place,moorhen_lane,place,204.1,0,11.9,0.1676,,3177.5,19542,BLEND_BITS 10; FULL at SS; REDUCED +344.0; trial global route 0 overflow
top_place,moorhen_hdr,place,56.3,0,34.5,237.3,,2580.9,17423,on the BLEND_BITS 10 lane abstract; FULL at SS; REDUCED +326.2; placer estimate only; trial global route 0 overflow
lane_signoff_1,moorhen_lane,route,161.6,0,-7.1,0,0,3367.5,21621,first full sign-off of the routed lane; 16 checks pass; final netlist unreadable on a buffer and net name clash
top_cts_sram_direct,moorhen_hdr,cts,-291.3,,-508.6,,,,,SRAM clock pins hung straight on the register tree; bank branch late; stopped before repair
top_cts_lane_latency_two_corners,moorhen_hdr,cts,1.0,,-147.2,,,,,lane pin latency late at SS and early at FF; 762 false hold misses out of the lanes; stopped
top_cts,moorhen_hdr,cts,1.0,0,10.0,,,,,flow view after repair; 42 balance and 559 hold buffers; slow lane latency on the lane pins
top_grt,moorhen_hdr,grt,-9.0,-16.3,-57.6,0,,2681.9,18479,FULL at SS one corner a session; REDUCED +244.7; FULL hold at FF -86.9; readout feedthrough hold -19 to -42
lane_backend_3,moorhen_lane,route,128.7,0,4.5,0,0,3377.4,21729,lane from the committed scripts; 46 balance buffers; GRT 0 overflow; route 36 min; SHIFT hold -1.4 at FF before the ECO; one hold buffer and a full reroute
lane_signoff_2,moorhen_lane,signoff,128.7,0,4.5,0,0,3377.4,21729,SIGNOFF PASS; 27 checks; IR drop 0.452%; after lockup latches were allowed and crossing names followed the netlist
top_backend_2,moorhen_hdr,route,-4.9,-45.2,10.0,0,0,,,first routed top on the routed lane's views; setup and hold from the global route; route 44.5 min clean; sign-off stopped on a balance buffer and net name clash; 6 open supply pins; hold -75.5 at FF on a scan lockup into the ring
top_backend_3,moorhen_hdr,route,1.5,0,8.6,0,0,,,sign-off fixes; setup and hold from the global route; 88 far-sink clock buffers made core skew 135.6 ps; route 48 min clean; sign-off hold -16.3 ps at FF into u_lane0; IR drop 5.97%
top_eco,moorhen_hdr,signoff,30.1,0,9.8,0,0,2895.2,20726,"routed hold ECO (359 buffers) and full reroute; sign-off passes all but electrical (1 pin slew), clocks (port skew 51.2 ps, clock slew 79.2 ps) and ir (5.97%)"
lane_signoff_3,moorhen_lane,signoff,128.7,0,4.5,0,0,3377.4,21729,SIGNOFF PASS again on the same ECO'd lane with the outline goals of the lock: die 5001.8 um2 (at most 5050) and core aspect 2.0022 (1.9 to 2.1)
top_cts_long_edges,moorhen_hdr,grt,0.8,0,10.0,0,,,,designed trunks without repeaters; trunk edges of 105 um reached 168 ps of clock slew at TT on the global routes; stopped in detailed route
top_backend_4,moorhen_hdr,route,0.7,0,14.9,0,0,2963.3,21023,new grid (drop estimate 1.24% / 1.57% placed) and trunks with repeaters; CTS skew 42.4 ps; GRT 0 overflow; route 46 min clean; ECO 41 hold buffers and full reroute 43 min clean
top_signoff_4,moorhen_hdr,signoff,18.8,0,4.9,0,0,2963.3,21023,SIGNOFF PASS; 29 checks; IR 1.65% VDD and 1.996% VSS with the lanes counted; clock slew 53.2 ps; power 100.3 mW
release_1_0,both,release,18.8,0,4.5,0,0,,,"signoff --release: SIGNOFF PASS moorhen_lane (28 checks) and moorhen_hdr (30 checks, record within 2%)"
make_build_1_0,moorhen_hdr,signoff,16.3,0,7.0,,,,,make signoff of release 1.0 from an empty build folder after working round two make faults (3_place.sdc never made; stamp dates re-ran synthesis); lane identical to lane_signoff_3; SIGNOFF FAIL on clocks: 82.056 ps clock slew at TT on 6 u_stats/read_q pins
top_backend_5,moorhen_hdr,grt,5.8,0,11.5,0,,,,committed scripts in a folder of its own; leaf spread to 24 um (16 leaves split; 70 leaf buffers) and the clock gate beside the mux; clock slew at TT 45.3 ps on the global routes; own clock check skew 76.6 ps and insertion 598.7 ps there
top_backend_5,moorhen_hdr,route,12.6,0,6.2,0,0,2987.8,21193,routed in 58 min on eight threads beside the release run; before the hold ECO: clock slew at TT 39.8 ps (29.9 ps on a register); skew 68.5 ps; top to lane 85.6 ps; insertion 558.2 ps in REDUCED; wire length 210488 um
top_backend_5,moorhen_hdr,eco,,,,0,0,,,hold ECO on the routed top: 4 cells added or resized; full reroute clean
top_signoff_5,moorhen_hdr,signoff,10.1,0,10.3,0,0,2988.1,21197,SIGNOFF PASS (30 checks; not recorded) on top_backend_5 from the working checkout; clock slew 30.8 ps at TT; port registers within 35.2 ps; IR 1.94%; power 100.6 mW; wire 210537 um
release_1_0_1,moorhen_lane,signoff,128.7,0,4.5,0,0,3377.4,21729,make signoff from a clean clone of 0195809 into an empty build folder: lane rebuilt byte for byte as in release 1.0; SIGNOFF PASS (27 checks)
release_1_0_1,moorhen_hdr,signoff,16.8,0,10.7,0,0,2971.5,20975,same run: SIGNOFF PASS (29 checks); clock slew 29.8 ps at TT; skew 71.8 ps; insertion 559.9 ps; IR 1.57% / 1.938%; every own check passed; make handoff passed after it
release_1_0_1,both,release,16.8,0,4.5,0,0,,,signoff --release on the databases of the release run: SIGNOFF PASS moorhen_lane (28 checks) and moorhen_hdr (30 checks; record within 2%)
top_backend_6,moorhen_hdr,eco,,,,0,,,,make top-route in the working checkout with M7 straps in the lane channels (5d4ab86) on a copy of the release_1_0_1 lane; every stage hash equal to grid_fix_clean but 5_1_grt; final odb netlist and DEF byte-equal
grid_fix_clean,moorhen_lane,signoff,128.7,0,4.5,0,0,3377.4,21729,make signoff from a clean clone of 5d4ab86 into an empty build folder: lane equal to release_1_0_1 at every stage; SIGNOFF PASS (27 checks)
grid_fix_clean,moorhen_hdr,signoff,4.9,0,11.1,0,0,2975.4,21021,same run: SIGNOFF FAIL (28 passed; clocks: port_skew FULL SS 45.2 ps against 44.4 on 6 of 341 port registers behind leaf split buffers); slew 30.7 ps; IR 1.965%; every own check and make handoff passed; straps taken out again (1ef8d35)
grt_a,moorhen_hdr,grt,,,,0,,,,global route stage again from the tree database of top_backend_6 at 8 threads: a third database hash (6463dcbb); top_backend_6 884b402a and grid_fix_clean b3302690
grt_b,moorhen_hdr,grt,,,,0,,,,same at 1 thread: 10ec8956 in 21 min 44 s
grt_c,moorhen_hdr,grt,,,,0,,,,same at 1 thread in another folder: 10ec8956 again in 21 min 56 s
leaf_trial,moorhen_hdr,cts,-7.1,,14.1,,,,,scratch tree stage from the grid_fix_clean placement with dummy loads not counted as branches: 1 branch net of 28; latest register arrival 471.3 ps against 489.2 (FULL SS; placement parasitics); not on main
power_reduced_1_0_1,moorhen_hdr,power,,,,,,,,signoff/moorhen_hdr_reduced.toml --only power on the databases of release_1_0_1: 83.012 mW with lanes at FULL power; top 50.5 mW; block about 80.8 mW with the lane's own REDUCED 7.57 mW (estimate)
leaf_trial_grt,moorhen_hdr,grt,1.5,0,15.0,0,,,,global route of leaf_trial (scratch; 8 threads): setup +1.5 ps and hold +15.0 ps after repair; 609 hold buffers against 379 in grid_fix_clean; not on main
leaf_trial_route,moorhen_hdr,signoff,,,,0,,,,leaf_trial routed with the channel straps (scratch; no hold ECO); signoff --only clocks PASS (21 of 21): port skew FULL SS 23.0 ps against 44.4; clock slew 29.7 ps at TT; no other check run; not on main
grt_h1,moorhen_hdr,grt,,,,0,,,,global route stage from the tree database of leaf_trial with the pin access step in one thread (hdr_grt_setup.tcl; 8 threads otherwise): a8381f56 in 1238 s; route guides equal to leaf_trial_grt's
grt_h2,moorhen_hdr,grt,,,,0,,,,same beside grt_h1 in another folder: a8381f56 again in 1268 s; leaf_trial_grt at 8 threads had given a8381f56 as well
fix_trial_eco,moorhen_hdr,eco,,,,,0,,,hold ECO and final stages of leaf_trial's routed database (scratch; hdr_eco.tcl): 7 hold buffers; 0 router violations
fix_trial_signoff,moorhen_hdr,signoff,24.1,0,4.7,0,0,2967.6,20966,signoff run signoff/moorhen_hdr.toml on fix_trial_eco (not recorded): SIGNOFF FAIL (29 passed; ir: VSS 2.049% against 2 at a clock buffer cluster at a row end 1.15 um west of u_bank_amp1 fed 4.7 um along the rails); port skew 23.2 ps; slew 29.0 ps; VDD 1.558%; everything else passed
top_backend_7,moorhen_hdr,route,0.4,0,15.0,0,0,,,make top-route from main at 71668e0 in the working checkout on a copy of release 1.0.1's lane (8 threads): global route setup +0.4 ps and hold +15.0 ps after repair with 764 hold buffers; hold ECO 1 buffer; 0 router violations; stage hashes equal to the clean clone's through global route
top_signoff_7a,moorhen_hdr,signoff,25.6,0,8.7,0,0,2979.0,21121,signoff run on top_backend_7: SIGNOFF FAIL (28 passed; levels and record failed because the working folder's lane report was from an older run that had not judged this lane GDS copy); ir VSS 1.417% VDD 1.294% without the lanes' current (no lane report had judged that GDS); port skew 27.8 ps; slew 29.4 ps; every design check passed
top_signoff_7,moorhen_hdr,signoff,25.6,0,8.7,0,0,2979.0,21121,signoff run on top_backend_7 after the clean release's lane GDS and lane sign-off report (SIGNOFF PASS; views byte-equal to the working copy's) were copied into the working folder: SIGNOFF PASS (30 checks); power 100.46 mW at TT (estimate); ir VSS 1.608% VDD 1.400% with the lanes' current; not a release
rel1_0_2_partial,moorhen_hdr,route,,,,,,,,clean clone of 6dd47be (make signoff from an empty build folder) ended at 08:01Z during the top hold ECO and not resumed (no release); its top stage hashes equal top_backend_7 at every base stage from 1_synth through 6_1_fill (5_2_route 1c634ae8; 6_1_fill 3b7cf3ad); lane SIGNOFF PASS
release_1_0_2,moorhen_lane,signoff,128.7,0,4.5,0,0,3377.4,21729,make signoff from a clean clone of b185209 into an empty build folder: lane rebuilt byte for byte as in release 1.0.1 (every stage hash and view equal); SIGNOFF PASS (27 checks)
release_1_0_2,moorhen_hdr,signoff,25.6,0,8.7,0,0,2979.0,21121,same run: SIGNOFF PASS (29 checks); port skew 27.8 ps; clock slew 29.4 ps at TT; core skew 57.1 ps; insertion 549.5 ps; IR 1.400% / 1.608%; every own check passed; make handoff passed after it; layout equal to top_backend_7 (DEF netlist and SPEF) while stage hashes differ from 5_1_grt on
release_1_0_2,both,release,25.6,0,4.5,0,0,,,signoff --release on the databases of the release run: SIGNOFF PASS moorhen_lane (28 checks) and moorhen_hdr (30 checks; record within 2%)
power_reduced_1_0_2,moorhen_hdr,power,,,,,,,,signoff/moorhen_hdr_reduced.toml --only power on the databases of release_1_0_2: 82.965 mW with lanes at FULL power; top 50.5 mW; block about 80.7 mW with the lane's own REDUCED 7.57 mW (estimate)
h8diag_1,moorhen_hdr,grt,,,,0,,,,global route stage from the tree database of release_1_0_2 (scratch; 6a5ea0c's hook plus a database after pin access and after each of the 7 global_route calls): 105ad51c as top_backend_7; every checkpoint equal to h8diag_2's
h8diag_2,moorhen_hdr,grt,,,,0,,,,same beside h8diag_1: 105ad51c; the release run's own stage had written 658c3acc from the same tree database
rel1_1_0_first,moorhen_lane,signoff,173.0,0,-0.6,0,0,3390.3,,make signoff from a clean clone of 17b8439 (mended ring and clock selection): SIGNOFF FAIL; SHIFT hold at FF -0.6 ps (ring_capture to the capture pending flag); clock slew 63.4 ps at TT on 3 pins of one leaf; die 5055.3 um2 over 5050; the run's top then routed and signed off as a trial (setup +6.2 ps)
build_1_1_0,moorhen_lane,signoff,178.8,0,3.9,0,0,3384.2,21607,make signoff from a clean clone of c9d6d8d into an empty build folder (62.4% start; ECO sizes clock leaves and repairs hold at 14 ps): SIGNOFF PASS (27 checks); signoff --release PASS (28 checks); REDUCED power 7.535 mW
build_1_1_0,moorhen_hdr,signoff,-16.4,-43.8,2.4,0,0,3008.9,21553,same run: SIGNOFF FAIL on slack alone (FULL SS setup on 5 endpoints of the statistics engine's cumulative sums; 28 checks passed); flat timing fails on the same paths; every other own check passed; make signoff failed and no release is called
rel1_2_0_first,moorhen_lane,signoff,175.7,0,2.3,0,0,3382.0,21799,make signoff from a clean clone of 9d474c6 (ring capture after an earlier reset; pass tag on the pass clock): SIGNOFF FAIL on clock slew alone (64.9 ps at TT on 17 pins of one 40-sink leaf that spanned 95.8 um); not used further
rel1_2_0_first,moorhen_hdr,signoff,23.1,0,9.4,0,0,2976.4,21094,"same run: the top from that lane, signed off apart with its own --out: 28 checks passed, levels (the lane's verdict) and record failed; flat timing passed (+23.1 setup / +4.1 hold)"
build_1_2_0,moorhen_lane,signoff,175.7,0,2.9,0,0,3385.1,21832,make signoff from a clean clone of 33e4354 into an empty build folder (tree stage splits leaf nets wider than 60 um): SIGNOFF PASS (27 checks); signoff --release PASS (28 checks); REDUCED power 7.614 mW
build_1_2_0,moorhen_hdr,signoff,23.1,0,10.6,0,0,3009.8,21523,same run: SIGNOFF PASS (29 checks); every own check passed; make handoff passed after it; REDUCED power of the top's own cells 50.5 mW (83.21 mW with the lanes at their FULL power)
rel1_3_0_first,moorhen_lane,signoff,,,-2.9,0,0,,,"make signoff from a clean clone of f689179 (ring capture loads at the second ring edge after a core reset's fall): SIGNOFF FAIL on hold alone, -2.9 ps at FF in every mode on 2 endpoints (u_scale/channel_scale[4].long_value_s6[8] to long_value_s7[8], +9.8 ps before the ECO); the ECO's SHIFT session held scan_en at 1 and timed no path to the registers behind the pipeline clock gates; its top was not signed off"
lane_eco_margin25,moorhen_lane,signoff,155,0,1.5,0,0,,,"trial on the routed lane of rel1_3_0_first: ECO margin 25 ps with scan_en still held; sign-off slack and clocks only, both passed; the same endpoint untouched at +1.5 ps; clock slew 54.3 ps at TT; not used"
build_1_3_0,moorhen_lane,signoff,159.6,0,5.0,0,0,3602.2,24743,"make signoff from a clean clone of 3d635ce into an empty build folder (the ECO times SHIFT with scan_en free and repairs hold to 20 ps: 2,937 hold buffers, 7 clock leaves sized up): SIGNOFF PASS (27 checks); clock slew 57.4 ps at TT; drop 0.325% / 0.365%"
build_1_3_0,moorhen_hdr,signoff,22.3,0,4.9,0,0,2933.9,20373,"same run: SIGNOFF PASS (29 checks); signoff --release PASS (30 checks); every own check passed; make handoff passed after it; REDUCED power of the top's own cells 50.4 mW (84.76 mW with the lanes at their FULL power)"
