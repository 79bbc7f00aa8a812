run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
synth-01,2026-12-21,be23e57 + working tree,synthesis,,,,,,13264.2,33138
synth-02,2026-12-21,be23e57 + working tree,synthesis (LANES 18),,,,,,16039.2,54498
synth-03,2026-12-21,be23e57 + working tree,synthesis (LANES 20),,,,,,16575.4,58479
synth-04,2026-12-21,be23e57 + working tree,synthesis (LANES 24),,,,,,17850.5,67461
place-01,2026-12-21,be23e57 + working tree,detailed placement (scan check failed),21.8,0.0,9.0,,,15187,53678
equivalence-01,2026-12-21,be23e57 + working tree,equivalence (inconclusive),,,,,,,
synth-05,2026-12-21,ed89e72,synthesis,,,,,,13278.1,33417
place-02,2026-12-21,ed89e72,detailed placement,19.6,0.0,7.8,,,15197,53696
synth-06,2026-12-21,ed89e72 + working tree,synthesis (LANES 18),,,,,,17381.3,60122
place-03,2026-12-21,ed89e72 + working tree,detailed placement (LANES 18; floorplan check failed),18.2,0.0,8.1,,,20236,83971
place-04,2026-12-21,ed89e72 + working tree,detailed placement (LANES 18; outline trial),-18.5,-85.4,7.4,,,20226,84165
place-05,2026-12-21,ed89e72 + working tree,detailed placement (LANES 18),37.6,0.0,8.2,,,20133,83035
equivalence-02,2026-12-21,ed89e72 + working tree,equivalence (passed),,,,,,,
synth-07,2026-12-21,9e272b5 + working tree,synthesis (LANES 18),,,,,,17399.5,60481
place-06,2026-12-21,9e272b5 + working tree,detailed placement (LANES 18),24.6,0.0,7.5,,,20181,83606
place-07,2026-12-21,1844393 + working tree,detailed placement (clock gates beside their units),21.8,0.0,-20.1,,,,
cts-01a,2026-12-21,1844393 + working tree,clock tree and repair (SRAMs on a far leaf),6.8,0.0,4.4,,,,
cts-01,2026-12-21,1844393 + working tree,clock tree and repair,4.9,0.0,9.9,,,,
route-01,2026-12-21,1844393 + working tree,detailed routing,20.3,0.0,2.9,9 (0 short of tracks),0,20890,
route-02,2026-12-21,1844393 + working tree,detailed routing (failed: one marker),,,,9 (0 short of tracks),1,20890,
route-03,2026-12-21,1844393 + working tree,GDS,27.3,0.0,4.7,9 (0 short of tracks),0,20890,86111
signoff-01,2026-12-21,1844393 + working tree,sign-off of route-03 (open: drop; DRC M6.W.2),33.5,0.0,1.3,,120,20771,86104
place-08,2026-12-21,1844393 + working tree,detailed placement (grid-01),19.8,0.0,-20.1,,,20148,83186
route-04,2026-12-21,1844393 + working tree,GDS (grid-01),19.5,0.0,2.0,3 (0 short of tracks),0,20873,85922
signoff-02,2026-12-21,1844393 + working tree,sign-off of route-04 (open: mutants),28.8,0.0,3.1,3 (0 short of tracks),0,20754,85922
place-09,2026-12-21,783cc3d + working tree,detailed placement (derived outline 245.43 x 163.62 um),9.0,0.0,-20.4,,,18797,79210
route-05,2026-12-21,783cc3d + working tree,GDS (clock report failed: two gates moved by the tree builder),28.5,0.0,0.3,4 (0 short of tracks),0,,
route-06,2026-12-21,783cc3d + working tree,GDS (gates locked in repair only: no change),,,,,0,,
route-07,2026-12-21,783cc3d + working tree,GDS (gates locked before the tree; clock transition 73.3 ps failed),,,,2 (0 short of tracks),0,,
route-08,2026-12-21,783cc3d + working tree,GDS (SRAM clock copy beside the leaf; clock transition 66.9 ps failed),,,,,0,,
route-09,2026-12-21,783cc3d + working tree,GDS (SRAM clock nets on M6-M7; clock transition 74.9 ps failed),,,,,0,,
route-10,2026-12-21,35912f9,GDS (SRAM clock feeds),29.8,0.0,3.0,2 (0 short of tracks),0,20938,86771
signoff-03,2026-12-21,35912f9,sign-off of route-10 with --record (failed: drop 2.03% on VDD),29.8,0.0,3.0,2 (0 short of tracks),0,20810,86771
route-11,2026-12-21,5224088,GDS (M9 every 10.8 um; from a clean checkout),29.6,0.0,3.6,2 (0 short of tracks),0,20810,86771
signoff-04,2026-12-21,5224088,make signoff from a clean checkout (failed: record only; scan_en left free),29.6,0.0,3.6,2 (0 short of tracks),0,20810,86771
signoff-05,2026-12-21,a894e06,sign-off step of make signoff on the clean build of route-11 (SIGNOFF PASS),29.6,0.0,3.6,2 (0 short of tracks),0,20810,86771
route-12,2026-12-21,c785ce9,GDS (scan stitched again after the tree; SRAM clocks two levels above their leaf; ECO stage found nothing),32.6,0.0,5.2,5 (0 short of tracks),0,20416,81630
signoff-06,2026-12-21,c785ce9,sign-off of route-12 with --record (SIGNOFF PASS),32.6,0.0,5.2,5 (0 short of tracks),0,20416,81630
eco-01,2026-12-21,c785ce9,ECO stage on a copy of route-12 with a planted setup miss (-10.1 ps; repaired to +7.1 ps in the stage's own view),7.1,0.0,2.0,,0,,
signoff-07,2026-12-21,13ed2c9,make signoff SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 0 of 9 steps failed),32.6,0.0,5.2,5 (0 short of tracks),0,20416,81630
signoff-08,2026-12-21,200b460,make signoff SIGNOFF_FLAGS=--release from a clean checkout of the release (SIGNOFF PASS; 0 of 9 steps failed),32.6,0.0,5.2,5 (0 short of tracks),0,20416,81630
route-13,2026-12-22,343ed53,GDS (a clock gate per SRAM at its clock pin; fed two levels above the nearest ungated leaf; ECO stage found nothing),35.9,0.0,2.8,1 (0 short of tracks),0,20322,81205
signoff-09,2026-12-22,343ed53,sign-off of route-13 with --record (SIGNOFF PASS),35.9,0.0,2.8,1 (0 short of tracks),0,20322,81205
route-14,2026-12-22,bd5ee54,GDS (route-13 with release 1.0's pins; ECO stage repaired 3 hold ends at FF in its view),28.8,0.0,6.1,4 (0 short of tracks),0,20371,81299
signoff-11,2026-12-22,bd5ee54,sign-off of route-14 with --record (SIGNOFF PASS),28.8,0.0,6.1,4 (0 short of tracks),0,20371,81299
signoff-10,2026-12-22,efabd5a,make signoff SIGNOFF_FLAGS=--release from a clean checkout of route-13 (stopped during sign-off when its moved pins were found; no verdict),,,,,,,
signoff-12,2026-12-22,e9dce7e,make signoff SIGNOFF_FLAGS=--release from a clean checkout of the release (SIGNOFF PASS; 0 of 11 steps failed),28.8,0.0,6.1,4 (0 short of tracks),0,20371,81299
cts-02,2026-12-22,8a98fd9,analysis of route-14 (the lane 3 path pays 8.5 ps of skew; no tree change and no layout built),28.8,0.0,6.1,,,,
synth-08,2026-12-22,4cf427c,synthesis (LANES 18; metal revision ties),,,,,,17383.1,60206
place-10,2026-12-22,4cf427c,detailed placement (revision ties replaced by the tie fanout repair),22.2,0.0,-20.9,,,18781,79005
place-11,2026-12-22,999a8e4,detailed placement (revision ties kept under their names),26.0,0.0,-20.2,,,18781,79237
equivalence-03,2026-12-22,999a8e4,equivalence of place-11 and synth-08 (passed),,,,,,,
route-15,2026-12-22,999a8e4,ECO stage failed at 4 threads (one clock transition of 70 ps at bank S0's SRAM gate; revision ties kept through the tree and routing),23.8,0.0,4.3,2,0,20466,
spares-01,2026-12-22,4737b4d,GDS; sign-off --only of 16 checks (all pass; SIGNOFF PARTIAL),33.2,0.0,6.7,2 (0 short of tracks),0,20625,83982
eco-02,2026-12-22,551e680,ECO stage with views timed as at sign-off on route-14 (clean; nothing changed; views agree with signoff-11 to 0.001 ps),28.8,0.0,0.8,,,,
signoff-eco02,2026-12-22,551e680,sign-off timing group of route-14 without the ECO cells (SIGNOFF PARTIAL; 8 of 8 timing checks passed),28.8,0.0,0.8,,,,
metal-eco-01,2026-12-22,0de9cce,metal-only change routed to GDS (metal revision 1; base-layer XOR, ECO stage views and equivalence pass; not released),22.0,0.0,1.7,,0,,
route-16,2026-12-22,0ffe6bb,GDS (release 1.2 layout; spares and revision field; ECO stage clean in its views),29.6,0.0,2.8,2 (0 short of tracks),0,20683,84400
signoff-13,2026-12-22,0ffe6bb,sign-off of route-16 with --record (SIGNOFF PASS),29.6,0.0,2.8,2 (0 short of tracks),0,20683,84400
metal-eco-01b,2026-12-22,5d34882,metal-only change rerun on route-16 with the ECO stage's views (views clean; XOR and equivalence pass; not released),29.6,0.0,2.8,,0,,
signoff-14,2026-12-22,a016f4e,make signoff SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 0 of 12 steps failed),29.6,0.0,2.8,2 (0 short of tracks),0,20683,84400
handoff-04,2026-12-22,a016f4e,make handoff from a clean checkout of route-16 (FAIL: func SS input hold 0.5 ps below the helper's; no views),29.6,0.0,2.8,,,,
handoff-05,2026-12-22,5e5d8c1,make handoff handoff-readback and both check tests from a clean checkout of route-16 with the fixed clock reference (all PASS; SDCs checked at func SS/FF and shift SS),23.0,0.0,2.1,,,,
signoff-15,2026-12-22,5e5d8c1,make signoff SIGNOFF_FLAGS=--release from a clean checkout with the fixed clock reference (SIGNOFF PASS; 0 of 13 steps failed; 75 min on a shared machine),29.6,0.0,1.4,2 (0 short of tracks),0,20683,84400
r11-views,2026-12-22,a4b0b41,release 1.1's hand-off views built again from a clean checkout for the comparison (handoff and read-back PASS),,,,,,,
handoff-06,2026-12-22,ce959ea,make handoff handoff-readback with every SDC checked at SS/TT/FF and make handoff-compare against release 1.1's views from a clean checkout (all PASS; abstract identical),23.0,0.0,2.1,,,,
ci17,2026-12-22,ce959ea,.ci/run with an empty environment (FAIL: 4 passed 1 failed; signoff-early judged the fixed port delays as written),,,,,,,
signoff-16,2026-12-22,ce959ea,make signoff SIGNOFF_FLAGS=--release from a clean checkout (signoff-full SIGNOFF PASS; stopped after it when ci17 failed),29.6,0.0,1.4,2 (0 short of tracks),0,20683,84400
ci18,2026-12-22,9fdf34f,.ci/run with an empty environment from a clean checkout (5 passed; 0 failed; 876 s),,,,,,,
handoff-07,2026-12-22,9fdf34f,make handoff handoff-readback and both check tests and make handoff-compare from a clean checkout (all PASS; 22 views; every SDC check +0.0 ps; read-back -2.7 to +1.5 ps),23.0,0.0,2.1,,,,
signoff-17,2026-12-22,9fdf34f,make signoff SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 0 of 13 steps failed; same DEF; 74 min on a shared machine),29.6,0.0,1.4,2 (0 short of tracks),0,20683,84400
60p-route-01,2026-12-22,b4443bf,make final VARIANT=60p (21 lanes on the 50p outline; DEF dc67230b...; ECO views +37.4 setup and +4.2 hold),37.4,0.0,4.2,2 (0 short of tracks),0,14190,95354
60p-signoff-01,2026-12-22,66f0daa,signoff run --record on 60p-route-01 (SIGNOFF FAIL; electrical port_buffers: axil_araddr[6] unbuffered),37.4,0.0,3.1,,0,14063,68210
60p-function-01,2026-12-22,704dc6d,locked testbench at 17 18 21 24 lanes and sign-off's function checks at 21 (498 cycles per block; latency 14; mutants 28/30 and 19/20),,,,,,,
60p-route-02,2026-12-23,f879f0d,make final VARIANT=60p with the ECO stage's port buffer (DEF 8f4df52c...),37.4,0.0,4.2,2 (0 short of tracks),0,14190,95355
60p-signoff-02,2026-12-23,a383377,signoff run --record on 60p-route-02 (SIGNOFF PASS; 28 passed),37.4,0.0,3.1,2 (0 short of tracks),0,14063,68210
ci19,2026-12-23,adabd92,.ci/run with an empty environment from a clean checkout (5 passed; 0 failed; 945 s; shared machine),,,,,,,
60p-handoff-01,2026-12-23,adabd92,make handoff handoff-readback VARIANT=60p and both check tests and make handoff-compare from a clean checkout (all PASS; 22 views; every SDC check +0.0 ps; read-back -1.9 to +1.6 ps; abstract identical to the 50p block's),,,,,,,
60p-signoff-03,2026-12-23,adabd92,make signoff VARIANT=60p SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 29 passed; 0 of 13 steps failed; same DEF as 60p-route-02; 108 min on a shared machine),37.4,0.0,3.1,2 (0 short of tracks),0,14063,68210
c50c,2026-12-23,299468c,make final of the 50p block from a clean checkout (DEF 195f3149... as route-16),,,,,,,
ci20,2026-12-23,299468c,.ci/run with an empty environment from a clean checkout (5 passed; 0 failed; 921 s; shared with one build),,,,,,,
mr1-layout-01,2026-12-23,working tree before 9b775aa,make final REVISION=1 with ENABLE AND (D OR NOT G) from spare_2_10 (not kept: ECO views -257.7 ps setup at SS and 165.6 ps transition at the start condition),-257.7,,,,,,84400
mr1-layout-02,2026-12-23,9b775aa,make final REVISION=1 with the clear registered in spare_0_10 (DEF c9ace226...; 24 pins and 20 nets; ECO views clean),29.6,0.0,1.4,,0,20683,84400
mr1-function-01,2026-12-23,a3f432e,make function-points on rtl/ and with REVISION=1; make function-points-netlist on route-16 and mr1-layout-02 (FR-1 3 violations a sweep on the base and 0 on the revision),,,,,,,
mr1-signoff-01,2026-12-23,d975540,signoff run signoff/dravite_vqe_r1.toml --record on mr1-layout-02 (SIGNOFF PASS; 29 passed; 44 min),29.6,0.0,1.4,,0,20683,84400
mr1-signoff-02,2026-12-23,9a5d72d,make signoff REVISION=1 SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 30 passed; 0 of 20 steps failed; base DEF 195f3149... and revision DEF c9ace226... as recorded; 122 min on a shared machine),29.6,0.0,1.4,,0,20683,84400
mr1-handoff-01,2026-12-23,9a5d72d,make handoff handoff-readback REVISION=1 and both check tests and make handoff-compare against handoff-07 from a clean checkout (all PASS; 22 views; LEF identical; read-back -2.7..+1.5 SS; 71 min),,,,,,,
ci21,2026-12-23,2dfe00e,.ci/run with an empty environment from a clean checkout (5 passed; 0 failed; 779 s; shared with both release runs),,,,,,,
mr1-60p-layout-01,2026-12-23,working tree before b247675,make final VARIANT=60p REVISION=1 with the cells placed as on route-16 (not kept: ECO views -52.1 ps setup at SS from the reset synchronizer through spare_1_13),-52.1,,,,,,95355
mr1-60p-layout-02,2026-12-23,b247675,make final VARIANT=60p REVISION=1 with the start gates in spare_4_10 and a spare buffer (not kept: sign-off electrical 13 pins over 120 ps; worst 208.5 ps at SS on the write strobe's output),27.1,0.0,3.1,,,,95355
mr1-60p-layout-03,2026-12-23,7f8907e,make final VARIANT=60p REVISION=1 with the decode among the write registers (DEF 3769b50c...; 28 pins and 24 nets; ECO views clean; sign-off slack and electrical PASS),27.6,0.0,3.2,,0,14190,95355
mr1-60p-function-01,2026-12-23,7f8907e,make function-points VARIANT=60p REVISION=1; make function-points-netlist VARIANT=60p on 60p-route-02 and with REVISION=1 on mr1-60p-layout-03 (FR-1 3 violations a sweep on the base netlist and 0 on the revision),,,,,,,
mr1-60p-signoff-01,2026-12-23,7f8907e,signoff run signoff/dravite_vqe_60p_r1.toml --record on mr1-60p-layout-03 (SIGNOFF PASS; 29 passed; 46 min),27.6,0.0,3.2,,0,14063,68309
mr1-60p-signoff-02,2026-12-23,0b8e1b2,make signoff VARIANT=60p REVISION=1 SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 30 passed; 0 of 20 steps failed; base DEF 8f4df52c... and revision DEF 3769b50c... as recorded; 100 min on a shared machine),27.6,0.0,3.2,,0,14063,68309
mr1-60p-handoff-01,2026-12-23,0b8e1b2,make handoff handoff-readback VARIANT=60p REVISION=1 and both check tests and make handoff-compare against 60p-handoff-01 from a clean checkout (all PASS; LEF 0 differences; ctrl_clk 370 sinks; 63 min),,,,,,,
route-17,2026-12-23,eb66c89,make final (release 1.6 layout of the 50p block; DEF 60c8a03b...43e0830a; ECO stage clean),30.6,0.0,2.9,1 (0 short of tracks),0,12541,84167
60p-route-03,2026-12-23,eb66c89,make final VARIANT=60p (release 1.6 layout of the derivative; DEF c4decd2e...3302e3bd9; ECO stage clean),38.4,0.0,4.3,1 (0 short of tracks),0,14255,95370
signoff-18,2026-12-23,553055e,signoff run on route-17 before the testbench change (SIGNOFF FAIL: bench coverage mutants gatesim on the old ctrl_reset expectation and record against route-16's rows; every layout and timing check passed),30.6,0.0,0.95,,0,12413,60448
60p-signoff-04,2026-12-23,553055e,signoff run on 60p-route-03 before the testbench change (SIGNOFF FAIL: bench coverage mutants gatesim on the old ctrl_reset expectation; every layout and timing check passed),38.4,0.0,2.9,,0,14127,68363
signoff-19,2026-12-24,194379a,signoff run --record on route-17 (SIGNOFF PASS; 28 passed),30.6,0.0,0.95,1 (0 short of tracks),0,12413,60448
60p-signoff-05,2026-12-24,194379a,signoff run --record on 60p-route-03 (SIGNOFF PASS; 28 passed),38.4,0.0,2.9,1 (0 short of tracks),0,14127,68363
handoff-08,2026-12-23,553055e,make handoff handoff-readback and both check tests on route-17 (all PASS; read-back -2.3 to +1.5 ps at SS; LEF 0 differences against route-16's),30.6,0.0,0.95,,,,
60p-handoff-02,2026-12-23,553055e,make handoff handoff-readback VARIANT=60p and both check tests on 60p-route-03 (all PASS; read-back -2.3 to +1.4 ps at SS; LEF 0 differences against route-16's),38.4,0.0,2.9,,,,
signoff-20,2026-12-24,094c78d,make signoff SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 29 passed; 0 of 14 steps failed; same DEF as route-17; 47 min),30.6,0.0,0.95,1 (0 short of tracks),0,12413,60448
60p-signoff-06,2026-12-24,094c78d,make signoff VARIANT=60p SIGNOFF_FLAGS=--release from a clean checkout (SIGNOFF PASS; 29 passed; 0 of 14 steps failed; same DEF as 60p-route-03; 49 min),38.4,0.0,2.9,1 (0 short of tracks),0,14127,68363
handoff-09,2026-12-24,094c78d,make handoff handoff-readback and both check tests in the checkout of signoff-20 (all PASS; read-back -2.3 to +1.5 ps at SS; 26 min),30.6,0.0,0.95,,,,
60p-handoff-03,2026-12-24,094c78d,make handoff handoff-readback VARIANT=60p and both check tests in the checkout of 60p-signoff-06 (all PASS; read-back -2.3 to +1.4 ps at SS; 29 min),38.4,0.0,2.9,,,,
ci22,2026-12-24,1731822,.ci/run from a clean checkout with an empty environment and HOME (5 passed; 554 s),,,,,,,
