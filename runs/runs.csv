run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,notes
slice-place-1,2026-12-21,340fc83,pdcr_slice,3_place,-196.2,-9309.3,-6.8,0,,2350.6,15584,placement without setup repair; RTL of the slice as it stood (15371 synthesized cells); see slice-place-setup-repair.rst
slice-place-2,2026-12-21,340fc83,pdcr_slice,3_place,21.9,0.0,-6.8,0,,2382.9,15933,setup repair after placement; SLVT 19.1%; see slice-place-setup-repair.rst
synth-1,2026-12-21,a1a2e28,pdcr_slice,1_synth,2,,,,,2168.3,15371,TEST_PHASES 10; slack by synthesis's estimate of the placed design; 2296 registers; SLVT 14.6%; see synthesis-count.rst
synth-2,2026-12-21,a1a2e28,pdcr_slice,1_synth,3,,,,,2019.3,14345,TEST_PHASES 8 for the sizing count; SLVT 15.5%; see synthesis-count.rst
synth-3,2026-12-21,a1a2e28,pdcr_slice,1_synth,2,,,,,2321.2,16646,TEST_PHASES 12 for the sizing count; SLVT 15.2%; see synthesis-count.rst
synth-4,2026-12-21,a1a2e28,pdcr_top,1_synth,-5,,,,,5292.1,39262,slice as a black box without views; the miss is the scan_out path through the box and the top's own paths meet by 9.6 ps; SLVT 16.1%; see synthesis-count.rst
slice-place-p12,2026-12-21,a1a2e28,pdcr_slice,3_place,20.5,0.0,-6.8,0,,2553.9,17312,TEST_PHASES 12 for the sizing count; SLVT 17.3%; see synthesis-count.rst
top-place-1,2026-12-21,7613a49,pdcr_top,3_place,-118.9,-17601.5,-6.8,804,,6672.8,50404,spine held at 40 um; top RTL as it stood (38803 synthesized cells) over the placed slice of slice-place-2; see top-place-spine.rst
top-place-2,2026-12-21,7613a49,pdcr_top,3_place,-1304.7,-377683.5,-6.8,20000,,7604.3,59611,spine 50.87 um with the shared units' registers held in spine regions; congested places 20000 or more; see top-place-spine.rst
top-place-3,2026-12-21,7613a49,pdcr_top,3_place,-26.8,-1637.8,-6.8,0,,6570.7,49119,spine 50.87 um sized from the top's cells and no regions; SLVT 21.4%; see top-place-spine.rst
top-place-4,2026-12-21,d925996,pdcr_top,3_place,-32.1,-3194.2,-6.8,0,,6723.2,51009,make place-top; top RTL as it stood (41512 synthesized cells); spine 52.87 um; SLVT 17.6%; floorplan check clean
slice-place-3,2026-12-21,d832fef,pdcr_slice,3_place,17.8,0.0,-6.8,0,,2378.6,15893,make place-slice; each scan output behind an AND with scan_en; SLVT 16.6%; floorplan check clean; see scan-output-after-reset.rst
top-place-5,2026-12-21,d832fef,pdcr_top,3_place,-10.9,-78.5,-6.8,0,,6593.1,49576,make place-top over the views of slice-place-3 written with the test modes free; top RTL as it stood (39893 synthesized cells); spine 51.57 um; SLVT 21.8%; floorplan check clean; see scan-output-after-reset.rst
slice-place-4,2026-12-21,241247b,pdcr_slice,3_place,22.5,0.0,-6.8,0,,2382.3,15911,make place-slice; each chain ends on a register with a reset; SLVT 19.8%; floorplan and scan shift checks clean; see scan-output-after-reset.rst
top-place-6,2026-12-21,241247b,pdcr_top,3_place,-5.8,-18.0,-6.8,0,,6682.9,50546,make place-top; top RTL as it stood (40419 synthesized cells); spine 51.95 um; SLVT 27.2%; floorplan and scan shift and four-state checks clean; see scan-output-after-reset.rst
slice-cts-1,2026-12-21,30ca652,pdcr_slice,4_cts,24.7,0.0,5.5,,,2589.5,18222,draft of the clock tree stage; SRAM clock pins straight on a leaf net (SRAM clock 329 ps against 212 to 246 ps); 1768 hold buffers; see slice-clock-tree-sram-clocks.rst
slice-cts-2,2026-12-21,30ca652,pdcr_slice,4_cts,25.6,0.0,10.0,,,2548.4,17785,draft; a BUFx12f for each SRAM beside a leaf buffer; registers 231.8 to 249.4 ps at SS; see slice-clock-tree-sram-clocks.rst
slice-route-1,2026-12-21,30ca652,pdcr_slice,6_final,35.5,0.0,0.6,0,0,2548.4,17785,draft; sign-off slack and clocks pass (hold 1.9 ps) and port_buffers fails on rst_n samp_valid scan_out[2]; see slice-route-signoff.rst
slice-route-2,2026-12-21,30ca652,pdcr_slice,6_final,25.8,0.0,15.0,0,0,2712.2,19640,draft; port buffers and 20 ps hold margin at the tree (2852 hold buffers); not kept; see slice-route-signoff.rst
slice-route-3,2026-12-21,30ca652,pdcr_slice,6_final,27.6,0.0,9.2,0,0,2582.4,18029,draft; hold floor 10 ps at global route; sign-off hold fails by 7.1 ps where port buffers shared their net's name; see slice-route-signoff.rst
slice-route-4,2026-12-21,30ca652,pdcr_slice,6_final,27.6,0.0,9.2,0,0,2582.4,18029,names apart; sign-off slack clocks and electrical pass (setup 32.0 ps; hold 8.7 ps; skew 18.0 ps); see slice-route-signoff.rst
slice-route-5,2026-12-21,d0542e5,pdcr_slice,6_final,26.9,0.0,14.1,0,0,2672.3,19194,make gds-slice from the placement of slice-place-4; driver above each SRAM buffer one size up; hold floor 15 ps; SLVT 20.2%; full sign-off 25 pass and ir gatesim record fail; see slice-route-signoff.rst
synth-5,2026-12-21,08674db,pdcr_slice,1_synth,2,,,,,2321.2,16646,TEST_PHASES 12 as adopted; SLVT 15.2%; four slices and the top of synth-6 make 106104 synthesized cells
synth-6,2026-12-21,08674db,pdcr_top,1_synth,-5,,,,,5330.1,39520,slice as a black box without views; SLVT price 0.15 gives SLVT 11.4%; the miss is the scan_out path through the box and the top's own paths miss by 2.7 ps in the estimate
slice-cts-3,2026-12-21,d0542e5,pdcr_slice,4_cts,18.0,0.0,10.0,,,2588.8,18162,driver above each SRAM buffer one size up; registers 260.7 to 271.0 ps and SRAMs 286 and 309 ps at SS; see slice-clock-tree-sram-clocks.rst
slice-route-6,2026-12-21,d0542e5,pdcr_slice,6_final,29.6,0.0,5.1,0,0,2873.0,20871,twelve test phases (16646 synthesized cells); hold repair at global route held at 6.6 ps by the late u_hist_y clock; see slice-route-signoff.rst
slice-cts-4,2026-12-21,b735e7e,pdcr_slice,4_cts,7.9,0.0,10.1,,,2738.8,19177,twelve test phases; SRAM buffers two buffers above the registers; registers 271.1 to 285.8 ps and SRAMs 275 and 298 ps at SS; see slice-clock-tree-sram-clocks.rst
slice-route-7,2026-12-21,b735e7e,pdcr_slice,6_final,21.3,0.0,13.4,0,0,2827.7,20405,make gds-slice at twelve test phases; full sign-off 26 pass and ir (4.40%) and record fail; setup 29.2 ps; hold 11.2 ps; latency 252.8 ps; skew 24.8 ps; see slice-route-signoff.rst
slice-route-8,2026-12-21,6832bf0,pdcr_slice,6_final,4.9,0.0,11.9,0,0,2819.1,20354,make gds-slice with M5 pairs at 2.16 um over each SRAM; SLVT 14.9%; full sign-off passes 27 checks with ir 0.78% on VSS and setup 21.0 ps and hold 11.4 ps; see slice-sram-grid-ir.rst
top-place-7,2026-12-21,6832bf0,pdcr_top,3_place,21.6,0.0,-6.8,0,,6683.3,49990,make place-top over the final views of slice-route-8; top RTL as it stood (41177 synthesized cells); SLVT 28.9%
top-cts-1,2026-12-21,6832bf0,pdcr_top,4_cts,-3.0,-4.8,10.1,,,6839.8,51311,first tree over the final views; registers at 384.2 ps mean at SS with 11.0 ps skew; SLVT 42.4% from repair on scan_in[15] timed against clk; u_cap_y hung on a reg_clk leaf; see top-route.rst
top-route-1,2026-12-21,644635e,pdcr_top,5_route,8.9,0.0,17.0,0,43,,63638,draft with chain 15 on reg_clk and threshold voltages kept at the tree; slacks at global route; 43 routing violations at the channels' mouths and extraction refused the layout; see top-route.rst
top-route-2,2026-12-21,3eb177c,pdcr_top,6_final,28.4,0.0,13.9,0,0,7899.8,63991,make gds-top with soft blockages in the channels; SLVT 28.7%; flat skew 72.1 ps; flat shift hold -56.5 ps and sign-off removal/shift -45.6 ps on rst_n; see top-route.rst
top-route-3,2026-12-21,3eb177c,pdcr_top,6_final,33.7,0.0,14.6,0,0,7918.6,63946,draft; hold repair in shift mode with 10 ps at the tree (23 buffers); flat shift hold -1.2 ps at FF; not kept
top-route-4,2026-12-21,558abfd,pdcr_top,6_final,28.0,0.0,15.9,0,0,7965.7,64593,make gds-top; hold repair in shift mode with 20 ps; SLVT 28.5%; flat check passes with setup 14.9 ps and hold 8.8 ps and skew 72.7 ps and insertion 439.0 ps; full sign-off 28 pass and structure fails on reg_wdata[31:18] (since allowed); ir 0.80%; see top-route.rst
slice-route-9,2026-12-21,598f295,pdcr_slice,6_final,-7.4,-7.4,10.7,0,0,2720.7,19540,make gds-slice; spare gates; hold delay cells; 40 ps minimum on data inputs; slacks of the routed report; see block-cell-count.rst
slice-route-10,2026-12-21,f17dfa2,pdcr_slice,6_final,-8.1,-8.1,10.7,0,0,2689.7,19010,global-route hold floor 11 ps; sign-off slack and clocks pass (setup 17.0 ps; hold 10.7 ps); see block-cell-count.rst
top-route-5,2026-12-21,f17dfa2,pdcr_top,6_final,17.7,0.0,8.9,0,0,7537.7,61223,over slice-route-10; spare gates; shift-mode hold margin on the reset pins alone; 6180 crosstalk buffers on global routes; skew 50.5 ps; see block-cell-count.rst
top-route-6,2026-12-21,f17dfa2,pdcr_top,5_route,25.8,0.0,6.4,0,0,,55109,trial route stage on the tree of top-route-5 with crosstalk buffering off and the tree evened on global routes (skew 50.3 to 32.7 ps); slacks of the routed report; see block-cell-count.rst
slice-route-11,2026-12-21,2e12a75,pdcr_slice,6_final,-4.7,-4.7,12.2,0,0,2653.5,18394,chains stitched by clock net after the tree; tree evened on global routes; see block-cell-count.rst
top-route-7,2026-12-21,2e12a75,pdcr_top,6_final,28.9,0.0,5.7,0,0,6667.2,49991,over slice-route-11; SLVT 36.2% from a setup repair of every cell on global routes; see block-cell-count.rst
slice-route-12,2026-12-21,a3a1300,pdcr_slice,6_final,-5.2,-5.2,12.4,0,0,2654.4,18399,setup repair on global routes only where missed and on failing paths; see block-cell-count.rst
top-route-8,2026-12-21,a3a1300,pdcr_top,5_route,-23.9,-545.7,13.1,0,,,,over slice-route-12; stopped before detailed routing (setup -41.9 ps after the tree from SDFHx1 sample-error registers); see block-cell-count.rst
slice-route-13,2026-12-21,1650af3,pdcr_slice,6_final,28.1,0.0,12.4,0,0,2627.0,17867,scan flops may be resized; SLVT 14.7%; see block-cell-count.rst
top-route-9,2026-12-21,1650af3,pdcr_top,6_final,20.6,0.0,5.3,0,0,6419.5,47234,over slice-route-13; SLVT 18.2%; block 118702 cells; flat setup 20.6 ps and hold 5.8 ps and skew 74.1 ps and insertion 411.8 ps; see block-cell-count.rst
slice-route-14,2026-12-21,c90e988,pdcr_slice,6_final,16.3,0.0,12.0,0,0,2650.6,18082,make signoff; port buffers kept; hold budget in the sign-off configuration; SIGNOFF PASS with setup 29.8 ps and hold 11.8 ps and ir 0.80%; SLVT 15.3%; see block-cell-count.rst
top-route-10,2026-12-21,c90e988,pdcr_top,6_final,14.8,0.0,3.3,0,0,6390.8,46991,make signoff over slice-route-14; output port nets renamed; SIGNOFF PASS with setup 22.9 ps and hold 5.7 ps and ir 0.76%; block 119319 cells; flat setup 14.8 ps and hold 3.3 ps and skew 90.4 ps and insertion 430.5 ps; see block-cell-count.rst
top-route-11,2026-12-21,86b2d91,pdcr_top,6_final,17.8,0.0,12.0,0,0,6413.6,47375,over slice-route-14; clock balanced on the routed database in two rounds (7 delay buffers and 377 hold buffers at the seed SRAMs' inputs); SLVT 20.1%; block 119703 cells; flat setup 17.8 ps and hold 12.0 ps; spread 90.8 ps uncredited and skew 72.6 ps credited; insertion 430.5 ps; see top-clock-balance.rst
slice-route-15,2026-12-21,86b2d91,pdcr_slice,6_final,16.3,0.0,12.0,0,0,2650.6,18082,make signoff from an empty build folder; identical to slice-route-14; SIGNOFF PASS with setup 29.8 ps and hold 11.8 ps and ir 0.80%; SLVT 15.3%; see worst-paths.rst
top-route-12,2026-12-21,86b2d91,pdcr_top,6_final,17.8,0.0,12.0,0,0,6413.6,47375,make signoff from an empty build folder over slice-route-15; identical to top-route-11; SIGNOFF PASS with setup 23.3 ps and hold 12.4 ps and ir 0.76% and own-register skew 43.2 ps; block 119703 cells; flat setup 17.8 ps and hold 12.0 ps; spread 90.8 ps and skew 72.6 ps; see worst-paths.rst
slice-eco-1,2026-12-21,0bb3828,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,stepping B: slice-route-15 patched (96 cells added and 102 removed and 0 moved and 7 spares used); SIGNOFF PASS with setup 29.8 ps and hold 11.8 ps and ir 0.76%; see eco-stepping-b.rst
top-eco-1,2026-12-21,0bb3828,pdcr_top,6_final,17.7,0.0,12.0,0,0,6416.6,47407,stepping B: top-route-12 patched over slice-eco-1 (45 cells added and 13 removed and 0 moved); SIGNOFF PASS with setup 23.4 ps and hold 12.4 ps and ir 0.76%; flat setup 17.7 ps and hold 12.0 ps and spread 91.0 ps; see eco-stepping-b.rst
slice-route-16,2026-12-21,c806b94,pdcr_slice,6_final,16.3,0.0,12.0,0,0,2650.6,18082,release 1.0: make signoff SIGNOFF_RELEASE=--release from an empty build folder; final DEF identical to slice-route-15; SIGNOFF PASS under the release bars with setup 29.8 ps and hold 11.8 ps and ir 0.80%; see release-1.0.rst
top-route-13,2026-12-21,c806b94,pdcr_top,6_final,17.8,0.0,12.0,0,0,6413.6,47375,release 1.0 over slice-route-16; final DEF identical to top-route-12; SIGNOFF PASS under the release bars with setup 23.3 ps and hold 12.4 ps and ir 0.76%; own checks 10 of 10; see release-1.0.rst
slice-eco-2,2026-12-21,c806b94,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,release 1.0 stepping B: slice-route-16 patched; final DEF identical to slice-eco-1; SIGNOFF PASS under the release bars with setup 29.8 ps and hold 11.8 ps and ir 0.76%; see release-1.0.rst
top-eco-2,2026-12-21,c806b94,pdcr_top,6_final,17.7,0.0,12.0,0,0,6416.6,47407,release 1.0 stepping B: top-route-13 patched over slice-eco-2; final DEF identical to top-eco-1; SIGNOFF PASS under the release bars with setup 23.4 ps and hold 12.4 ps and ir 0.76%; checks-b 4 of 4; see release-1.0.rst
eco2-slice-1,2026-12-22,e089327,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,ECO 2 alone: slice-route-16 patched (96 cells added and 102 removed and 0 moved and 7 spares used); final DEF identical to slice-eco-2; SIGNOFF PASS (29 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.80%; in the release build folder; see eco-changes.rst
eco1-top-1,2026-12-22,e089327,pdcr_top,6_final,17.8,0.0,12.8,0,0,6414.8,47387,ECO 1 alone: top-route-13 patched over slice-route-16 (13 cells added and 1 removed and 0 moved); SIGNOFF FAIL on coverage and mutants (bench list without a seeded start; passed with --only bench and coverage and mutants after a0b0d09); setup 23.4 ps and hold 12.4 ps and ir 0.76%; see eco-changes.rst
eco2-top-1,2026-12-22,e089327,pdcr_top,6_final,17.7,0.0,12.8,0,0,6415.6,47398,ECO 2 alone: top-route-13 patched over eco2-slice-1 (35 cells added and 12 removed and 0 moved); SIGNOFF PASS (30 passed with levels) with setup 23.3 ps and hold 12.4 ps and ir 0.76%; see eco-changes.rst
slice-route-17,2026-12-22,d577fe5,pdcr_slice,6_final,16.3,0.0,12.0,0,0,2650.6,18082,release 1.1 run: make signoff SIGNOFF_RELEASE=--release from an empty build folder; rebuilt views equal release 1.0's; SIGNOFF PASS under the release bars (30 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.80%; see release-1.1.rst
top-route-14,2026-12-22,d577fe5,pdcr_top,6_final,17.8,0.0,12.0,0,0,6413.6,47375,release 1.1 run over slice-route-17; rebuilt views equal release 1.0's; SIGNOFF PASS under the release bars (31 passed) with setup 23.3 ps and hold 12.4 ps and ir 0.76%; own checks 10 of 10; see release-1.1.rst
slice-eco-3,2026-12-22,d577fe5,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,release 1.1 run stepping B; SIGNOFF PASS under the release bars (31 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.76%; see release-1.1.rst
top-eco-3,2026-12-22,d577fe5,pdcr_top,6_final,17.7,0.0,12.0,0,0,6416.6,47407,release 1.1 run stepping B; SIGNOFF PASS under the release bars (32 passed) with setup 23.4 ps and hold 12.4 ps and ir 0.76%; checks-b 6 of 6 with the frozen grid check; see release-1.1.rst
top-c-1,2026-12-22,d577fe5,pdcr_top,6_final,17.5,0.0,12.8,0,0,6416.6,47407,stepping C metal-only change of top-eco-3 (0 cells added and 0 removed and 0 moved and 8 spares used and 19 nets rerouted); SIGNOFF FAIL on record alone (no row in signoff.csv; 31 passed) with setup 23.6 ps and hold 12.4 ps and ir 0.76%; equiv-c INCONCLUSIVE; see stepping-c-metal.rst
eco2-slice-2,2026-12-22,d577fe5,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,ECO 2 alone at the release 1.1 run's commit; SIGNOFF PASS (30 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.80%; ran beside the release run; see eco-changes.rst
eco1-top-3,2026-12-22,d577fe5,pdcr_top,6_final,17.8,0.0,12.8,0,0,6414.8,47387,ECO 1 alone at the release 1.1 run's commit (13 cells added and 1 removed and 0 moved); SIGNOFF PASS (31 passed) with setup 23.4 ps and hold 12.4 ps and ir 0.76%; slice sign-off report copied from the release run's folder; see eco-changes.rst
eco2-top-2,2026-12-22,d577fe5,pdcr_top,6_final,,,,,,,,ECO 2 alone at the release 1.1 run's commit; SIGNOFF FAIL with every layout check in error (no stepping B slice views in the changes' build folder); not a whole run; see eco-changes.rst
top-c-2,2026-12-22,661b3d5,pdcr_top,6_final,17.5,0.0,12.8,0,0,6416.6,47407,stepping C with --record in a build folder of its own (stepping A and B layouts and pdcr_slice_b whole run first); SIGNOFF PASS (31 passed) with setup 23.6 ps and hold 12.4 ps and ir 0.76%; its 18 figures committed in signoff.csv at 96f84f5; see release-1.1.rst
slice-route-18,2026-12-22,96f84f5,pdcr_slice,6_final,16.3,0.0,12.0,0,0,2650.6,18082,release 1.1: make signoff SIGNOFF_RELEASE=--release from an empty build folder; rebuilt views equal release 1.0's byte for byte; SIGNOFF PASS under the release bars (30 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.80%; see release-1.1.rst
top-route-15,2026-12-22,96f84f5,pdcr_top,6_final,17.8,0.0,12.8,0,0,6413.6,47375,release 1.1 over slice-route-18; SIGNOFF PASS under the release bars (31 passed) with setup 23.3 ps and hold 12.4 ps and ir 0.76%; own checks 10 of 10; see release-1.1.rst
slice-eco-4,2026-12-22,96f84f5,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,release 1.1 stepping B; SIGNOFF PASS under the release bars (31 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.76%; see release-1.1.rst
top-eco-4,2026-12-22,96f84f5,pdcr_top,6_final,17.7,0.0,12.8,0,0,6416.6,47407,release 1.1 stepping B; SIGNOFF PASS under the release bars (32 passed) with setup 23.4 ps and hold 12.4 ps and ir 0.76%; checks-b 6 of 6; see release-1.1.rst
top-c-3,2026-12-22,96f84f5,pdcr_top,6_final,17.5,0.0,12.8,0,0,6416.6,47407,release 1.1 stepping C metal-only change of top-eco-4 (0 cells added and 0 removed and 0 moved and 8 spares used and 19 nets rerouted); SIGNOFF PASS under the release bars (32 passed) with setup 23.6 ps and hold 12.4 ps and ir 0.76%; checks-c 4 of 4; equiv-c EQUIVALENT at 8560981; see stepping-c-metal.rst
eco1-top-4,2026-12-22,96f84f5,pdcr_top,6_final,17.8,0.0,12.8,0,0,6414.8,47387,ECO 1 alone at the release 1.1 commit after the release run in its build folder (make signoff-changes; 13 cells added and 1 removed and 0 moved); SIGNOFF PASS under the release bars (31 passed) with setup 23.4 ps and hold 12.4 ps and ir 0.76%; see eco-changes.rst
eco2-slice-3,2026-12-22,96f84f5,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,ECO 2 alone at the release 1.1 commit (make signoff-changes; 96 cells added and 102 removed and 0 moved); SIGNOFF PASS under the release bars (30 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.80%; see eco-changes.rst
eco2-top-3,2026-12-22,96f84f5,pdcr_top,6_final,17.7,0.0,12.8,0,0,6415.6,47398,ECO 2 alone at the release 1.1 commit over stepping B's slice and its whole run slice-eco-4 (make signoff-changes; 35 cells added and 12 removed and 0 moved); SIGNOFF PASS under the release bars (31 passed) with setup 23.3 ps and hold 12.4 ps and ir 0.76%; see eco-changes.rst
slice-d-1,2026-12-23,e5cc83c,pdcr_slice,6_final,5.3,0.0,12.5,0,0,,18272,stepping D's flow on stepping C's RTL with no patch and stepping A's settings; the outline follows the netlist; see stepping-d-layout.rst
top-d-1,2026-12-23,e5cc83c,pdcr_top,6_final,15.1,0.0,12.3,0,0,,48193,over slice-d-1 with the balance stage; top 0.54 um wider than stepping C's so check-lef-pins-d fails; flat spread 84.5 ps; see stepping-d-layout.rst
slice-d-2,2026-12-23,c3f17aa,pdcr_slice,6_final,13.5,0.0,11.2,0,0,2532.7,17091,both power patches with stepping A's settings; die 97.2 x 71.01 um against the frozen 98.064 x 73.17 um; see stepping-d-layout.rst
top-d-2,2026-12-23,c3f17aa,pdcr_top,6_final,6.8,0.0,11.3,0,0,6220.6,44767,over slice-d-2; die 168.48 x 312.93 um against stepping C's 169.398 x 321.3 um; see stepping-d-layout.rst
slice-d-3,2026-12-23,d85f5cc,pdcr_slice,6_final,29.1,0.0,12.9,0,0,2532.1,17029,frozen outline and extraction estimates; logic power 2.988 mW (signoff --only power); free pin slot 0.320 um fails the floorplan check; see stepping-d-layout.rst
top-d-3,2026-12-23,d85f5cc,pdcr_top,6_final,27.8,0.0,9.1,0,0,6237.6,44644,frozen spine and the clock plan without balancing; top pins equal stepping C's; flat spread 88.5 ps and insertion 383.9 ps; see stepping-d-layout.rst
slice-d-4,2026-12-23,d85f5cc,pdcr_slice,6_final,22.7,0.0,12.8,0,0,2525.5,17030,two free pin slots; SIGNOFF PASS (28 passed) with logic power 2.984 mW; timing view states a least period of 898.9 ps; see stepping-d-layout.rst
top-d-4,2026-12-23,d85f5cc,pdcr_top,6_final,30.3,0.0,10.9,0,0,6222.0,44016,over slice-d-4; SIGNOFF FAIL on electrical (19 pins over 0.32 ns behind hold cells) and slack (min_period of the slices' clock pins -10.1 ps); flat spread 85.2 ps; see stepping-d-layout.rst
slice-d-5,2026-12-23,14d8970,pdcr_slice,6_final,13.2,0.0,12.7,0,0,2546.2,17170,stepping A's wire estimates; SIGNOFF PASS (28 passed) with setup 22.4 ps and hold 12.7 ps and ir 0.37% and logic power 3.069 mW; least period 885.4 ps; recorded in signoff.csv; see stepping-d-layout.rst
top-d-5,2026-12-23,14d8970,pdcr_top,6_final,21.1,0.0,11.2,0,0,6216.2,44785,over slice-d-5; slew repair and a second hold repair after hold; electrical still 18 pins over (signoff --only); see stepping-d-layout.rst
top-d-6,2026-12-23,14d8970,pdcr_top,6_final,21.5,0.0,11.2,0,0,6202.4,44546,slew repair with a 25% margin after hold; SIGNOFF FAIL on electrical alone (8 pins of the scan enable tree at 0.359 ns; 28 passed); see stepping-d-layout.rst
top-d-9,2026-12-23,14d8970,pdcr_top,6_final,21.6,0.0,11.2,0,0,6203.8,44566,repair to 0.27 ns and on the extracted routes; the same 8 scan enable pins over (signoff --only); see stepping-d-layout.rst
top-d-10,2026-12-23,14d8970,pdcr_top,6_final,22.2,0.0,11.2,0,0,6204.5,44574,scan enable tree repaired as switching; SIGNOFF PASS (29 passed with levels) with setup 28.8 ps and hold 11.1 ps and ir 0.76% and logic power 6.202 mW; flat setup 17.6 ps and hold 11.0 ps and spread 92.2 ps and insertion 440.5 ps; block 113254 cells; recorded in signoff.csv; see stepping-d-layout.rst
top-scan-1,2026-12-23,14d8970,pdcr_top,6_final,11.3,0.0,12.2,0,0,,44425,trial on top-d-4's scripts: top segments in front of the slice chains (longest chain 926 against 1593); tree 90 ps later and flat spread 96.2 ps; not kept; see stepping-d-layout.rst
slice-route-19,2026-12-23,cf1a098,pdcr_slice,6_final,16.3,0.0,12.0,0,0,2650.6,18082,release 1.2: make signoff SIGNOFF_RELEASE=--release from an empty build folder beside the locked testbench; final DEF identical to slice-route-18; SIGNOFF PASS under the release bars (30 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.80%; see release-1.2.rst
top-route-16,2026-12-23,cf1a098,pdcr_top,6_final,17.8,0.0,12.8,0,0,6413.6,47375,release 1.2 over slice-route-19; final DEF identical to top-route-15; SIGNOFF PASS under the release bars (31 passed) with setup 23.3 ps and hold 12.4 ps and ir 0.76%; own checks 10 of 10; see release-1.2.rst
slice-eco-5,2026-12-23,cf1a098,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,release 1.2 stepping B; final DEF identical to slice-eco-4; SIGNOFF PASS under the release bars (31 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.76%; see release-1.2.rst
top-eco-5,2026-12-23,cf1a098,pdcr_top,6_final,17.7,0.0,12.8,0,0,6416.6,47407,release 1.2 stepping B; final DEF identical to top-eco-4; SIGNOFF PASS under the release bars (32 passed) with setup 23.4 ps and hold 12.4 ps and ir 0.76%; checks-b 6 of 6; see release-1.2.rst
top-c-4,2026-12-23,cf1a098,pdcr_top,6_final,17.5,0.0,12.8,0,0,6416.6,47407,release 1.2 stepping C metal-only change of top-eco-5; final DEF identical to top-c-3; SIGNOFF PASS under the release bars (32 passed) with setup 23.6 ps and hold 12.4 ps and ir 0.76%; checks-c 4 of 4; see release-1.2.rst
slice-d-6,2026-12-23,cf1a098,pdcr_slice,6_final,13.2,0.0,12.7,0,0,2546.2,17170,release 1.2 stepping D; final DEF identical to slice-d-5; SIGNOFF PASS under the release bars (30 passed) with setup 22.4 ps and hold 12.7 ps and ir 0.37% and logic power 3.069 mW; see release-1.2.rst
top-d-11,2026-12-23,cf1a098,pdcr_top,6_final,22.2,0.0,11.2,0,0,6204.5,44574,release 1.2 stepping D over slice-d-6; final DEF identical to top-d-10; SIGNOFF PASS under the release bars (31 passed with levels) with setup 28.8 ps and hold 11.1 ps and ir 0.76% and logic power 6.202 mW; checks-d 10 of 10 and check-lef-pins-d; see release-1.2.rst
eco1-top-5,2026-12-23,cf1a098,pdcr_top,6_final,17.8,0.0,12.8,0,0,6414.8,47387,ECO 1 alone at the release 1.2 commit in a fresh build folder after make signoff of steppings A to C (make signoff-changes; 13 cells added and 1 removed and 0 moved); SIGNOFF PASS under the release bars (31 passed) with setup 23.4 ps and hold 12.4 ps and ir 0.76%; see release-1.2.rst
eco2-slice-4,2026-12-23,cf1a098,pdcr_slice,6_final,23.6,0.0,12.0,0,0,2650.5,18076,ECO 2 alone at the release 1.2 commit (make signoff-changes; 96 cells added and 102 removed and 0 moved); SIGNOFF PASS under the release bars (30 passed) with setup 29.8 ps and hold 11.8 ps and ir 0.80%; see release-1.2.rst
eco2-top-4,2026-12-23,cf1a098,pdcr_top,6_final,17.7,0.0,12.8,0,0,6415.6,47398,ECO 2 alone at the release 1.2 commit over stepping B's slice and its whole run in the same folder (make signoff-changes; 35 cells added and 12 removed and 0 moved); SIGNOFF PASS under the release bars (31 passed) with setup 23.3 ps and hold 12.4 ps and ir 0.76%; see release-1.2.rst
slice-e-1,2026-12-24,9e229aa,pdcr_slice,6_final,13.2,0.0,12.7,0,0,2546.2,17170,stepping D's slice built again in stepping E's folder from stepping D's design description; final DEF identical to stepping D's; its first sign-off passed but ran while stepping D's RTL stood in stepping E's RTL folder for about 30 s so its figures are not used; see stepping-e-layout.rst
slice-e-2,2026-12-24,9e229aa,pdcr_slice,6_final,13.2,0.0,12.7,0,0,2546.2,17170,sign-off of slice-e-1's layout on stepping E's RTL; SIGNOFF PASS (28 passed) with setup 22.4 ps and hold 12.7 ps and logic power 3.068 mW; its record rows were dropped for slice-e-3's
top-e-1,2026-12-24,9e229aa,pdcr_top,6_final,25.2,0.0,10.8,0,0,6216.0,44697,first layout of stepping E's top over slice-e-1; checks-e 9 of 10: flat clock spread 106.7 ps (at most 100) with the slice clock pins 21.2 ps apart after the second tree balance; see stepping-e-layout.rst
top-e-2,2026-12-24,9e229aa,pdcr_top,6_final,26.5,0.0,10.7,0,0,6206.7,44477,trial in a scratch folder: top-e-1's tree without the second balance on the global routes; spread 111.3 ps
top-e-3,2026-12-24,9e229aa,pdcr_top,6_final,25.2,0.0,10.8,0,0,6216.1,44699,trial: top-e-1's routing and stepping A's balance stage with a band of 95 ps; spread 98.3 ps
top-e-4,2026-12-24,9e229aa,pdcr_top,6_final,26.5,0.0,10.7,0,0,6206.7,44478,trial: top-e-2's routing and the balance stage with a band of 95 ps; spread 98.1 ps
top-e-5,2026-12-24,9e229aa,pdcr_top,6_final,26.5,0.0,10.7,0,0,6206.7,44477,trial: the second balance judged by skew alone; its round was undone as in top-e-2; spread 111.3 ps
top-e-6,2026-12-24,9e229aa,pdcr_top,6_final,25.2,0.0,10.8,0,0,6216.3,44701,trial: the balance stage with a band of 90 ps; a slice branch planned for 17.6 ps took 34 ps; spread 101.5 ps
top-e-7,2026-12-24,9e229aa,pdcr_top,6_final,25.2,0.0,10.8,0,0,6216.0,44697,top-e-1 finished from the slice clock trim stage of d485f00 (uncommitted then) on the RTL of 9e229aa (SL R R L); pins 174.4 to 177.4 ps; spread 88.9 ps; checks-e 10 of 10; its sign-off failed crossings (reg_ack and reg_rdata reset from the synchronizer's second stage) and was stopped; see stepping-e-layout.rst
slice-e-3,2026-12-24,d485f00,pdcr_slice,6_final,13.2,0.0,12.7,0,0,2546.2,17170,sign-off of slice-e-1's layout on stepping E's RTL after the third patch changed; SIGNOFF PASS (28 passed) with setup 22.4 ps and hold 12.7 ps and ir 0.37% and logic power 3.068 mW; recorded in signoff.csv; see stepping-e-layout.rst
top-e-8,2026-12-24,d485f00,pdcr_top,6_final,35.1,0.0,11.9,0,0,6245.8,44593,stepping E's top with the register port's reset as a third synchronizer stage and the slice clock trim (all four SL); SIGNOFF PASS (29 passed with levels) with setup 35.3 ps and hold 12.1 ps and ir 0.94% and logic power 6.298 mW; flat setup 17.6 ps and hold 11.6 ps and spread 90.8 ps and insertion 398.9 ps; block 113273 cells; checks-e 10 of 10; recorded in signoff.csv; see stepping-e-layout.rst
slice-e-4,2026-12-24,6fdc69b,pdcr_slice,6_final,13.2,0.0,12.7,0,0,2546.2,17170,make signoff in a fresh clone; final DEF identical to slice-e-1; SIGNOFF PASS (29 passed with record); see stepping-e-layout.rst
top-e-9,2026-12-24,6fdc69b,pdcr_top,6_final,35.1,0.0,11.9,0,0,6245.8,44593,make signoff in a fresh clone over slice-e-4; final DEF identical to top-e-8; SIGNOFF PASS (30 passed with levels and record); checks-e 10 of 10 and check-lef-pins-e; see stepping-e-layout.rst
