run,level,stage_reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,record,note
synth_first,mle_slice,synthesis,-0.037,-0.816,,,,1530.5,synth_first.rst,
synth_first,chiffonier_mle,synthesis,-0.030,-0.291,,,,2024.3,synth_first.rst,
synth_first,mle_slice,placement,0.016,0.000,,0.0988,,,synth_first.rst,
pnr_top,chiffonier_mle,placement,-0.074,-0.129,,,,2775.9,pnr_top.rst,
pnr_top,chiffonier_mle,global route,-0.187,-12.767,-0.012,26658,,,pnr_top.rst,
pnr_slice,mle_slice,routed,0.028,0.000,0.008,0,0,1757.9,pnr_slice.rst,
pnr_slice,mle_slice,routed,0.036,0.000,0.011,0,0,1786.4,pnr_slice.rst,
pnr_top,chiffonier_mle,routed,0.039,0.000,0.011,439,0,2857.5,pnr_top.rst,
pnr_margins,mle_slice,routed,0.022,0.000,0.010,0,0,1758.5,pnr_margins.rst,
pnr_margins,chiffonier_mle,global route,0.055,0.000,0.010,1,,2823.4,pnr_margins.rst,
pnr_margins,chiffonier_mle,routed,0.054,0.000,0.007,1,0,2630.3,pnr_margins.rst,
signoff_final,mle_slice,signed off,0.043,0.000,0.009,0,0,1775.7,signoff/mle_slice.txt,
signoff_final,chiffonier_mle,signed off,0.062,0.000,0.012,0,0,2650.1,signoff/chiffonier_mle.txt,
margins_first,mle_slice,signed off,0.029,0.000,0.011,0,0,1838.3,stage_margins.rst,
margins_first,chiffonier_mle,global route,0.060,0.000,0.010,1,,2900.2,stage_margins.rst,
margins_raised,mle_slice,routed,0.025,0.000,,0,,,stage_margins.rst,
rc_channel_m6,chiffonier_mle,routed,0.044,0.000,0.010,0,0,,rc_correlation.rst,
rc_stacks_out,chiffonier_mle,routed,0.058,0.000,0.011,0,0,,rc_correlation.rst,
rc_ports_by_chain,chiffonier_mle,routed,0.082,0.000,0.010,0,0,,rc_correlation.rst,
rc_wire_limit_55,chiffonier_mle,routed,0.046,0.000,0.007,0,0,,rc_correlation.rst,
rc_wire_limit_40,chiffonier_mle,routed,0.033,0.000,0.011,0,0,,rc_correlation.rst,
signoff_closure,mle_slice,signed off,0.029,0.000,0.011,0,0,1838.3,signoff/clean_checkout.txt,
signoff_closure,chiffonier_mle,signed off,0.071,0.000,0.009,0,0,2808.2,signoff/clean_checkout.txt,
release_1_0,mle_slice,signed off,0.029,0.000,0.011,0,0,1838.3,signoff/release.txt,
release_1_0,chiffonier_mle,signed off,0.071,0.000,0.009,0,0,2808.2,signoff/release.txt,
margins_gates_a,mle_slice,routed,0.024,0.000,,0,,,stage_margins.rst,
margins_gates_a,chiffonier_mle,routed,0.113,0.000,,0,,,stage_margins.rst,
margins_derived_b,mle_slice,routed,0.052,0.000,0.011,0,,,stage_margins.rst,
margins_derived_b,chiffonier_mle,routed,0.112,0.000,0.011,0,,,stage_margins.rst,
margins_period_580,mle_slice,routed,-0.018,-0.116,0.009,0,,,stage_margins.rst,
rc_long_net_hold,mle_slice,routed,0.104,0.000,0.010,0,0,,rc_correlation.rst,
rc_long_net_hold,chiffonier_mle,routed,0.116,0.000,0.010,0,0,,rc_correlation.rst,
v11_f1_strips_holds,mle_slice,routed,,,,0,0,,rc_correlation.rst,"Only the correlation, the table fit and the gate latencies were recorded on this build, not its slack, hold or cell area."
v11_f1_strips_holds,chiffonier_mle,routed,,,,0,0,,rc_correlation.rst,"Only the correlation, the table fit and the gate latencies were recorded on this build, not its slack, hold or cell area."
v11_f2_refit,mle_slice,routed,0.040,0.000,,0,0,,rc_correlation.rst,WNS is the worst slack under extraction from the margin derivation. Hold and cell area were not recorded on this build.
v11_f2_refit,chiffonier_mle,routed,0.114,0.000,,0,0,,rc_correlation.rst,WNS is the worst slack under extraction from the margin derivation. Hold and cell area were not recorded on this build.
v11_f3_margins,mle_slice,routed,,,,0,0,,rc_correlation.rst,"Only the correlation, the margin check and the port paths were recorded on this build, not its slack, hold or cell area."
v11_f3_margins,chiffonier_mle,routed,,,,0,0,,rc_correlation.rst,"Only the correlation, the margin check and the port paths were recorded on this build, not its slack, hold or cell area."
v11_f4_slice_holds,mle_slice,routed,0.027,0.000,0.010,0,0,1851.5,rc_correlation.rst,
v11_f4_slice_holds,chiffonier_mle,routed,0.059,0.000,0.007,0,0,2729.8,rc_correlation.rst,
v11_challenge_region,chiffonier_mle,global route,-0.255,,,44574,,,rc_correlation.rst,
v11_challenge_copy_rtl,chiffonier_mle,global route,0.061,,,1732,,,rc_correlation.rst,
v11_f6_release,mle_slice,routed,0.027,0.000,0.010,0,0,1851.5,rc_correlation.rst,"Sign-off figures of the release run (signoff/release_1_1.txt), a fresh build of the same sources."
v11_f6_release,chiffonier_mle,routed,0.118,0.000,0.011,0,0,2779.2,rc_correlation.rst,"Cell area from the release run (signoff/release_1_1.txt), a fresh build of the same sources."
v12_eco_plain_names,chiffonier_mle_eco,routed,0.118,0.000,0.009,0,0,2798.4,eco_chal_stale.rst,"New registers named with plain brackets: 76 nets without parasitics in sign-off, so these slacks leave their wires out; power and IR did not run."
v12_eco,chiffonier_mle_eco,routed,0.118,0.000,0.011,0,0,2798.4,eco_chal_stale.rst,"SIGNOFF PASS, 30 checks; 143 cells added, 3 removed, 0 moved, 289 nets rerouted."
v12_release,mle_slice,routed,0.027,0.000,0.010,0,0,1851.5,signoff/release_1_2.txt,"Release run of 1.2, fresh clone of ef41f1b: SIGNOFF PASS, 28 checks."
v12_release,chiffonier_mle,routed,0.118,0.000,0.011,0,0,2779.2,signoff/release_1_2.txt,"The 1.1 top rebuilt in the release run of 1.2: SIGNOFF PASS, 29 checks."
v12_release,chiffonier_mle_eco,routed,0.118,0.000,0.011,0,0,2798.4,signoff/release_1_2.txt,"Changed top in the release run of 1.2: SIGNOFF PASS, 30 checks; its final DEF equals that of the v12_eco build."
v13_probe,mle_slice,routed,0.033,0.000,0.011,0,0,,grade_1200.rst,"Check build of the 1.1 sources with the constraints copied at 833 ps (CLOCK_PERIOD=833): slack by the router's estimate, not signed off; placed utilization 58.4%."
v13_probe,chiffonier_mle,global route,0.096,0.000,,1,,2899.8,grade_1200.rst,"The same check build: stopped at global route with one gcell edge one track over; slack at global route; placed utilization 58.2%."
v13_g1,mle_slice_1200,routed,0.046,0.000,0.010,0,0,1988.1,grade_1200.rst,"First grade build, released margins: signed off without a record, 28 checks passed (record missing); placed utilization 58.7%. The slice of G2 to G4 is the same layout."
v13_g1,chiffonier_mle_1200,global route,0.052,0.000,,20,,,grade_1200.rst,"Stopped at global route, 20 tracks over on 19 edges at the centre channel's west mouth (adjustment 0.15); slack at global route; placed utilization 58.3%."
v13_g2,chiffonier_mle_1200,routed,0.052,0.000,0.010,0,0,,grade_1200.rst,"Adjustment 0.10: routed clean; slack by the router's estimate, not signed off; stage margins derived on this build."
v13_g3,chiffonier_mle_1200,routed,0.068,0.000,0.009,0,0,2732.8,grade_1200.rst,"Derived margins: SIGNOFF FAIL on frozen (333 pins moved against the 1.2 top), levels and record; 28 checks passed."
v13_g4,mle_slice_1200,routed,0.046,0.000,0.010,0,0,1988.1,grade_1200.rst,"SIGNOFF PASS, 28 checks, recorded; placed utilization 58.7%."
v13_g4,chiffonier_mle_1200,routed,0.112,0.000,0.010,0,0,2848.1,grade_1200.rst,"Pins framed by the 1.2 top: SIGNOFF PASS, 30 checks, recorded; placed utilization 58.3%."
v13_release,mle_slice,routed,0.027,0.000,0.010,0,0,1851.5,signoff/release_1_3.txt,"Release run of 1.3, fresh clone of 4be9aa2: SIGNOFF PASS, 28 checks; final DEF and GDS equal to the release run of 1.2."
v13_release,chiffonier_mle,routed,0.118,0.000,0.011,0,0,2779.2,signoff/release_1_3.txt,"The 1.1 top rebuilt in the release run of 1.3: SIGNOFF PASS, 29 checks; equal to 1.2's."
v13_release,chiffonier_mle_eco,routed,0.118,0.000,0.011,0,0,2798.4,signoff/release_1_3.txt,"Changed top in the release run of 1.3: SIGNOFF PASS, 30 checks; equal to 1.2's."
v13_release,mle_slice_1200,routed,0.046,0.000,0.010,0,0,1988.1,signoff/release_1_3.txt,"Grade slice in the release run of 1.3: SIGNOFF PASS, 28 checks; placed utilization 58.7%."
v13_release,chiffonier_mle_1200,routed,0.112,0.000,0.010,0,0,2848.1,signoff/release_1_3.txt,"Grade top in the release run of 1.3: SIGNOFF PASS, 30 checks; placed utilization 58.3%."
spares_s1,mle_slice_1200,routed,0.038,0.000,0.011,0,0,2041.8,spares_1200.rst,"Spare base S1, router's figures: 17 clusters; sign-off failed on tie nets named as their tie cells."
spares_s1,chiffonier_mle_1200,routed,0.053,0.000,0.010,0,0,2785.7,spares_1200.rst,"Spare base S1, router's figures: 28 + 5 clusters; spare check failed, 35 cells beyond 30 um."
spares_s2,chiffonier_mle_1200,routed,0.114,0.000,0.010,0,,,spares_1200.rst,"S2, router's figures: ports, memory pins and constant loads counted; one buffer 30.43 um from a spare."
spares_s3,chiffonier_mle_1200,global route,0.144,0.000,0.010,1,,,spares_1200.rst,"S3, cover margin 8 um at the top: one track over on one gcell edge in the east band, stopped before detailed routing."
spares_s4,mle_slice_1200,routed,0.034,0.000,0.011,0,0,2058.0,spares_1200.rst,"S4 (65988d5): sign-off passed but for the record; rc-correlate-1200 failed, -5.38% and -5.02% on two paths."
spares_s4,chiffonier_mle_1200,routed,0.070,0.000,0.010,0,0,2773.8,spares_1200.rst,"S4: sign-off passed but for the record and the slice's verdict; 36 + 6 clusters."
spares_s5,mle_slice_1200,routed,0.033,0.000,0.010,0,0,2031.7,spares_1200.rst,"S5 (3333191), spare base of release 1.4: SIGNOFF PASS with --record; 22 clusters, placed utilization 59.3%, slice wire table refitted."
spares_s5,chiffonier_mle_1200,routed,0.060,0.000,0.010,0,0,2791.7,spares_1200.rst,"S5: SIGNOFF PASS with --record; 32 + 7 clusters, routed at adjustment 0.10 without overflow."
spares_s5_015,chiffonier_mle_1200,routed,0.065,0.000,,0,0,,spares_1200.rst,"S5's top from its placement at adjustment 0.15 (trial): no overflow after ten hold rounds, no routing violation; global-route slack."
review_1_3,chiffonier_mle_eco,hand-off,,,,,,,review_1_3.rst,"Hand-off of the 1.06 GHz part rewritten with scan_en held at the scan flops: 328 and 394 memory inputs timed in shift, handoff-timing within 0.57 ps."
v14_release,mle_slice,routed,0.027,0.000,0.010,0,0,1851.5,signoff/release_1_4.txt,"1.06 GHz slice in the release run of 1.4: SIGNOFF PASS with --release, 28 checks; equal to 1.3's."
v14_release,chiffonier_mle,routed,0.118,0.000,0.011,0,0,2779.2,signoff/release_1_4.txt,"The 1.1 top in the release run of 1.4: SIGNOFF PASS with --release, 29 checks; equal to 1.3's."
v14_release,chiffonier_mle_eco,routed,0.118,0.000,0.011,0,0,2798.4,signoff/release_1_4.txt,"Changed top in the release run of 1.4: SIGNOFF PASS with --release, 30 checks; equal to 1.3's."
v14_release,mle_slice_1200,routed,0.033,0.000,0.010,0,0,2031.7,signoff/release_1_4.txt,"Grade slice with spares in the release run of 1.4: SIGNOFF PASS with --release, 28 checks; 22 clusters, placed utilization 59.3%."
v14_release,chiffonier_mle_1200,routed,0.060,0.000,0.010,0,0,2791.7,signoff/release_1_4.txt,"Grade top with spares in the release run of 1.4: SIGNOFF PASS with --release, 30 checks; 32 + 7 clusters."
v14_metal,mle_slice_1200_metal,routed,0.033,0.000,0.010,0,0,2031.7,spares_1200.rst,"Trial metal-only change of the grade slice: SIGNOFF PASS, 28 checks; frozen base layers, ports, pins and outline unchanged; 4 nets rerouted; stage 5 s."
v14_metal,chiffonier_mle_1200_metal,routed,0.060,0.000,0.010,0,0,2791.7,spares_1200.rst,"Trial metal-only change of the grade top: SIGNOFF PASS, 29 checks; frozen base layers, ports, pins and outline unchanged; 4 nets rerouted; stage 10 s."
v15_mask_t1,chiffonier_mle_1200_mask,routed,0.050,0.000,0.010,0,0,2791.7,stale_mask_1200.rst,"First trial of the mask's change file with the touched nets on M2 to M7: 35 nets rerouted, 2 moved aside, M6 and M7 touched; stage 10 s; slack from the stage's own timing."
v15_mask_t2,chiffonier_mle_1200_mask,routed,0.050,0.000,0.010,0,0,2791.7,stale_mask_1200.rst,"Change file as released, touched nets on M2 to M5: 33 nets rerouted, none moved aside, nothing above M5; stage 8 s; slack from the stage's own timing."
v15_release,chiffonier_mle_1200_mask,routed,0.060,0.000,0.010,0,0,2791.7,signoff/release_1_5.txt,"Changed grade top in the release run of 1.5: SIGNOFF PASS with --release, 30 checks; 14 spares taken, 0 cells changed, 33 nets rerouted, 8 masks changed."
v16_lp_r1,mle_slice_lp,routed,,,,0,,,lowpower_lp.rst,"First slice of the revision, 16 clock gates, latency file an estimate: sign-off power 33.685 mW against 34.844 mW (--only power,ir)."
v16_lp_r2,chiffonier_mle_lp,global route,,,,43,,,lowpower_lp.rst,"First top of the revision at the default adjustment 0.15: 43 tracks over the derated capacity on 31 gcell edges; the routing stage stopped, and the top takes 0.10."
v16_lp_r5,chiffonier_mle_lp,routed,0.086,0.000,0.011,0,0,,lowpower_lp.rst,"Gate reset term from a second flop on the synchronizer's first stage: sign-off failed crossings alone; 151.552 mW; flat hold -11.2 ps at the witness inputs."
v16_lp_r7,mle_slice_lp,routed,0.171,0.000,0.009,0,0,1786.8,lowpower_lp.rst,"DC clock gates barred, reset term from port_block, latency files of run 6: SIGNOFF PASS, 28 checks; 33.808 mW; development build of 4f1ed5c."
v16_lp_r7,chiffonier_mle_lp,routed,0.063,0.000,0.004,0,0,2700.9,lowpower_lp.rst,"SIGNOFF PASS, 30 checks; unit 151.276 mW on the workload (goal 153.3 mW); RC correlation -5.47% on 12 paths (open); development build of 4f1ed5c."
v16_lp_r8,mle_slice_lp,routed,0.171,0.000,0.009,0,0,1786.8,signoff/mle_slice_lp.txt,"Slice of run 7 unchanged (same GDS): SIGNOFF PASS with --release, 28 checks; 33.808 mW; release run of a90e26b."
v16_lp_r8,chiffonier_mle_lp,routed,0.081,0.000,0.006,0,0,2693.6,signoff/chiffonier_mle_lp.txt,"Long nets held to M4 and above (ROUTE_HOLD_LOWEST=M4): RC correlation +4.84% at worst, 1,000 of 1,000 within 5% (run 7 -5.47% on 12 paths); SIGNOFF PASS with --release, 30 checks; unit 151.261 mW; release run of a90e26b."
v17_c1,mle_slice_compact,placement,0.2335,0.000,,,,,compact_1_7.rst,"First placement of the derivative's slice, edge variant, with the revision's 195 ps placement margin."
v17_c2_edge,mle_slice_compact,placement,0.0826,0.000,,0,,,compact_1_7.rst,"Derivative's margins; outer bank pins toward the slice edge: worst outer bank input +105.9 ps, first global route 898 tracks over; kept."
v17_c2_inner,mle_slice_compact,placement,0.0883,0.000,,0,,,compact_1_7.rst,"Outer bank pins toward the inner column: worst outer bank input +169.1 ps, first global route 3,604 tracks over; not kept."
v17_c4,mle_slice_compact,signed off,0.0277,0.000,0.0099,0,0,1754.3,compact_1_7.rst,"Latency files of the derivative: all checks but record passed; 33.745 mW; RC correlation -5.53% on 8 paths."
v17_c10,mle_slice_compact,signed off,0.0345,0.000,0.0100,0,0,1767.9,compact_1_7.rst,"Slice's own wire table (slice of run 5): SIGNOFF PASS, 28 checks, recorded; 33.766 mW; RC correlation -5.07% on 4 paths (open); development build of b312fff."
v17_c10,chiffonier_mle_compact,signed off,0.0694,0.000,0.0093,0,0,2763.4,compact_1_7.rst,"Port hold margin 30 ps: SIGNOFF PASS, 29 checks, recorded; unit 151.244 mW (goal 153.3 mW); flat +34.4 / +9.1 ps; RC correlation -3.81% / +3.62%; development build of b312fff."
v17_reset_a1,chiffonier_mle_eco_reset,routed,-0.0087,-0.009,0.0114,0,0,,reset_mend.rst,"First patch (bypass from the first flop); port_block loads moved to the nearest reset leaf: wit_ready misses its port budget by 8.7 ps at the stage's timing."
v17_reset_a2,chiffonier_mle_eco_reset,sign-off,,,,0,0,,reset_mend.rst,"First patch, port_block loads moved to the reset root (+113.2 ps at the stage): the locked bench's scan-mode ring run fails on RTL and netlists (ring_in_ready 1 while the ring domain is in reset); patch dropped."
v17_reset_a3,chiffonier_mle_lp_reset,routed,0.0725,0.000,0.0048,0,0,,reset_mend.rst,"First patch: the change file moved the scan output buffer of chain 19; scan flush 168 of 169 flops; generator mended."
v17_reset_c1,chiffonier_mle_compact,routed,0.0849,0.000,0.0093,0,0,,reset_mend.rst,"Compact top synthesized and laid out again with the patch as kept: RC correlation 4 top paths outside 5% (+6.83%); layout not kept."
v17_reset_b1,chiffonier_mle_eco_reset,signed off,0.1176,0.000,0.0113,0,0,2798.4,reset_mend.rst,"Patch as kept (B1 on the second flop), metal change on the 1.2 top: SIGNOFF PASS 30, recorded; 4 nets rerouted, no cell changed; figures as released."
v17_reset_b3,chiffonier_mle_lp_reset,signed off,0.0807,0.000,0.0060,0,0,2693.6,reset_mend.rst,"Metal change on the low-power top: SIGNOFF PASS 30, recorded; 4 nets rerouted; 151.261 mW as released."
v17_reset_b4,chiffonier_mle_compact_reset,signed off,0.0694,0.000,0.0093,0,0,2763.4,reset_mend.rst,"Metal change on the compact top: SIGNOFF PASS 30, recorded; 5 nets rerouted; 151.244 mW; RC correlation -3.82 / +3.62%."
v17_reset_b2,chiffonier_mle_1200_reset,signed off,0.0597,0.000,0.0097,0,0,2791.7,reset_mend.rst,"Metal change on the grade's changed top of 1.5: SIGNOFF PASS 30, recorded; 4 nets rerouted, no cell or spare changed; 183.441 mW as released."
