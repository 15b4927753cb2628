run,date,level,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow,DRC count,cells (no buffers),cell area um2,record
trial-1,2026-12-23,mps_slice,detailed placement,-12.65 (+0.34 functional),-2072,-0.44 (ideal clocks),not routed,not routed,23369,531518,trial_placement.rst
trial-1,2026-12-23,mps_top,detailed placement,-3.08,-39.7,-4.79 (slice abstract),not routed,not routed,21871,385790,trial_placement.rst
trial-2,2026-12-23,mps_slice,detailed placement,+1.06,0,-0.52 (ideal clocks),not routed,not routed,23369,531518,trial_placement.rst
trial-2,2026-12-23,mps_top,detailed placement,-3.82 (+0.93 own registers),-43.0,-4.88 (slice view),not routed,not routed,21871,385830,trial_placement.rst
pass1-A1,2026-12-23,mps_slice,global route (overflow),,,,8713,not routed,23369,531518,first_pass.rst
pass1-A2,2026-12-23,mps_slice,global route (overflow),,,,690,not routed,,,first_pass.rst
pass1-A4,2026-12-23,mps_slice,global route (overflow),,,,54722,not routed,,,first_pass.rst
pass1-A5,2026-12-23,mps_slice,global route (overflow),,,,480,not routed,,,first_pass.rst
pass1,2026-12-23,mps_slice,GDS and sign-off,+0.622,0,+0.017,0,0,23692,534328,pass2_slice.rst
pass2,2026-12-24,mps_slice,GDS and sign-off,+0.410,0,+0.016,0,0,23747,534847,pass2_slice.rst
pass2,2026-12-24,mps_top,global route (overflow),+0.081 (tree stage),0,+0.031 (tree stage),12,not routed,21871,385821,pass2_top.rst
pass3,2026-12-24,mps_slice,GDS and sign-off (ECO),+0.401,0,+0.040,0,0,23747,534847,pass3.rst
pass3,2026-12-24,mps_top,GDS and sign-off (ECO),+0.036,0,+0.044,0,1 (M3.d),21813,385226,pass3.rst
pass4,2026-12-24,mps_slice,GDS and sign-off (ECO),+0.405,0,+0.029,0,0,23747,534847,pass4.rst
pass4,2026-12-24,mps_top,GDS and sign-off (ECO),+0.193,0,+0.048,0,0,21812,385223,pass4.rst
pass4-clean,2026-12-24,mps_slice,GDS and sign-off (ECO),+0.363,0,+0.021,0,0,23747,534847,pass4.rst
pass4-clean,2026-12-24,mps_top,GDS and sign-off (ECO),+0.020,0,+0.044,0,0,21813,385233,pass4.rst
pass5,2026-12-24,mps_top,GDS and timing sign-off only (ECO),+0.510,0,+0.062,0,not run,21812,385235,pass5.rst
pass5b,2026-12-24,mps_top,GDS (ECO with antenna margin) and strict antenna check only,not run,not run,not run,0,not run,not counted,not counted,pass5.rst
rel1,2026-12-24,mps_slice,GDS and sign-off (ECO),+0.405,0,+0.029,0,0,23747,534847,release.rst
rel1,2026-12-24,mps_top,GDS and sign-off (ECO),+0.510,0,+0.062,0,0,21812,385235,release.rst
rel2,2026-12-24,mps_slice,GDS and sign-off (ECO); LVS short,+0.373,0,+0.029,0,0,not counted,not counted,release.rst
rel2,2026-12-24,mps_top,GDS and sign-off (ECO); DRC killed (memory),+0.167,0,+0.052,0,not run,not counted,not counted,release.rst
rel3,2026-12-25,mps_slice,GDS and sign-off (ECO); SIGNOFF PASS and release PASS,+0.384,0,+0.023,0,0,not counted,651918,release.rst
rel3,2026-12-25,mps_top,GDS and sign-off (ECO); one TM2.bR DRC item,+0.518,0,+0.045,0,1,not counted,477737,release.rst
rel3b,2026-12-25,mps_top,top flow only on 9aef476 + release run (record fails),+0.279,0,+0.056,0,0 (release deck),not counted,477010,release.rst
eco1,2026-12-25,mps_top,final stage again on rel3b's route (ECO slow cap 1.12) + timing sign-off only,+0.674,0,+0.042,0,not run,not counted,not counted,eco_corners.rst
eco2,2026-12-25,mps_top,final stage again on rel3b's route (ECO cap 1.12 / 0.88) + timing sign-off only,+0.734,0,+0.046,0,not run,not counted,not counted,eco_corners.rst
rel4,2026-12-25,mps_slice,GDS and sign-off (ECO); SIGNOFF PASS and release PASS,+0.384,0,+0.023,0,0,23747,651918,release.rst
rel4,2026-12-25,mps_top,GDS and sign-off (ECO); SIGNOFF PASS and release PASS,+0.279,0,+0.056,0,0,21815,477011,release.rst
b1,2026-12-25,mps_slice,rebuild of 8865a1b to GDS and views (no sign-off); stage digits equal the other machine's to placement,not run,not run,not run,0,not run,23747,650961,determinism.rst
b1,2026-12-25,mps_top,rebuild of 8865a1b to GDS (6 threads) + timing-only sign-off on new slice views; views and trial of a41f95b,+0.336,0,+0.022,not counted,not run,21814,470830,integration_trial.rst
rel5,2026-12-25,mps_slice,GDS and sign-off (ECO on corner parasitics); SIGNOFF PASS; strict antenna fails,+0.413,0,+0.030,0,0,23747,651939,release.rst
rel5,2026-12-25,mps_top,GDS and sign-off; SIGNOFF PASS (DRC 7197 s); strict antenna fails,+0.552,0,+0.054,0,0,not counted,478535,release.rst
rel6,2026-12-25,mps_slice,GDS and sign-off (fill widest first); SIGNOFF PASS (DRC 1059 s); strict antenna fails,+0.413,0,+0.030,0,0,23747,651939,release.rst
rel6,2026-12-25,mps_top,GDS and sign-off; SIGNOFF PASS (DRC 2394 s); strict antenna fails,+0.552,0,+0.054,0,0,not counted,478535,release.rst
rel7,2026-12-26,mps_slice,GDS and sign-off; SIGNOFF PASS (DRC 1000 s); release run PASS; utilization 56.58% fails,+0.402,0,+0.030,0,0,23747,653725,release.rst
rel7,2026-12-26,mps_top,GDS and sign-off; SIGNOFF PASS (DRC 2299 s); release run PASS,+0.641,0,+0.037,0,0,not counted,476230,release.rst
t8,2026-12-26,mps_slice,final stage only on rel7's 5_route (ECO with SRAM-net antenna margin); no sign-off,+0.41 (ECO),not read,+0.03 (ECO),0,not read,not counted,651918,release.rst
rel8,2026-12-26,mps_slice,GDS and sign-off (ECO antenna margin on SRAM nets only); SIGNOFF PASS; utilization 56.48%,+0.415,0,+0.031,0,0,not counted,651920,release.rst
rel8,2026-12-26,mps_top,clock tree: stopped (no room on the clock tree for u_profile_sum/u_cprofile/u_mem/A_CLK),not reached,not reached,not reached,not routed,not routed,not counted,not reached,release.rst
t9,2026-12-26,mps_top,clock tree only on rel8's placement (macro clock attach fixed),+0.752,0,+0.051,not routed,not routed,not counted,not read,release.rst
rel9,2026-12-26,mps_slice,GDS and sign-off; SIGNOFF PASS; release run PASS,+0.415,0,+0.031,0,0,not counted,651920,release.rst
rel9,2026-12-26,mps_top,detailed route; stopped in the ECO (no sign-off),+0.34 (ECO before),not read,-0.00 (ECO before),not read,not read,not counted,not read,release.rst
rel10,2026-12-26,mps_slice,GDS and sign-off; SIGNOFF PASS (DRC 1174 s); release run PASS; utilization 56.48%,+0.415,0,+0.031,0,0,not counted,651918,release.rst
rel10,2026-12-26,mps_top,GDS and sign-off; SIGNOFF PASS (DRC 2867 s); release run PASS,+0.757,0,+0.033,0,0,not counted,474587,release.rst
rel11,2026-12-26,mps_slice,GDS and sign-off (repeat of rel10 from commit 25a3f03); SIGNOFF PASS with record (DRC 1297 s),+0.415,0,+0.031,0,0,not counted,651918,release.rst
rel11,2026-12-26,mps_top,GDS and sign-off (repeat of rel10 from commit 25a3f03); SIGNOFF PASS with record (DRC 2216 s),+0.757,0,+0.033,0,0,not counted,474587,release.rst
rel12,2026-12-26,mps_slice,6_final (repeat of rel10 from commit 6866c97); stopped when the machine was stopped; no sign-off,not read,not read,not read,not read,not read,not counted,not read,release.rst
rel12,2026-12-26,mps_top,flow under way; stopped when the machine was stopped; no sign-off,not read,not read,not read,not read,not read,not counted,not read,release.rst
rel13,2026-12-26,mps_slice,GDS and sign-off (rebuild of rel10 from commit 6866c97 after a machine restart); SIGNOFF PASS with record (DRC 2015 s); release run PASS,+0.415,0,+0.031,0,0,not counted,651918,release.rst
rel13,2026-12-26,mps_top,GDS and sign-off (rebuild of rel10 from commit 6866c97 after a machine restart); SIGNOFF PASS with record (DRC 4020 s); release run PASS,+0.757,0,+0.033,0,0,not counted,474587,release.rst
blk1,2026-12-26,mps_top,release 1.2 ECO on rel13's top; sign-off stopped after frozen failed (8 nets rerouted; fill names under except match no change),not read,not read,not read,not read,0,not counted,not read,eco_blocked.rst
blk2,2026-12-26,mps_top,release 1.2 ECO on rel13's top (commit 9790594's flow); SIGNOFF PASS on signoff/mps_top_blocked.toml with frozen and goals (DRC 4903 s),+0.757,0,+0.033,0,0,not counted,474605,eco_blocked.rst
rel14,2026-12-26,mps_slice,GDS and sign-off (release 1.2 build from a fresh clone of 9790594); SIGNOFF PASS,+0.415,0,+0.031,0,0,not counted,651918,release.rst
rel14,2026-12-26,mps_top,GDS and sign-off (release 1.1's top in the release 1.2 build); SIGNOFF PASS (DRC 4500 s); run stopped at 21:35 UTC during the own checks (those that ended passed),+0.757,0,+0.033,0,0,not counted,474587,release.rst
rel14,2026-12-26,mps_top_blocked,ECO and sign-off (release 1.2's top); SIGNOFF PASS with frozen and goals (DRC 4468 s); run stopped before its own checks ran,+0.757,0,+0.033,0,0,not counted,474605,release.rst
rel15,2026-12-26,mps_slice,GDS and signoff run --release (fresh clone of 3c92a5d; make signoff stopped once and resumed from its stamps; no record written); SIGNOFF PASS with record compared (DRC 735 s),+0.415,0,+0.031,0,0,not counted,651918,release.rst
rel15,2026-12-26,mps_top,GDS and signoff run --release (release 1.1's top in the same build); SIGNOFF PASS with record compared (DRC 1605 s); own checks pass,+0.757,0,+0.033,0,0,not counted,474587,release.rst
rel15,2026-12-26,mps_top_blocked,ECO and signoff run --release (release 1.2's top in the same build); SIGNOFF PASS with frozen goals and record compared (DRC 1779 s); own checks pass,+0.757,0,+0.033,0,0,not counted,474605,release.rst
rel16,2026-12-27,mps_slice,GDS and sign-off (release 1.2 release build; slice stages at db84d42 in the clone; make signoff at c1e1960); SIGNOFF PASS with record (DRC 1657 s); release run PASS with record compared (DRC 1215 s),+0.415,0,+0.031,0,0,not counted,651918,release.rst
rel16,2026-12-27,mps_top,GDS and sign-off (release 1.2 top laid out anew at 5e95f0b; make signoff at c1e1960); SIGNOFF PASS with record (DRC 4432 s); release run PASS with record compared (DRC 2142 s); own checks pass,+0.854,0,+0.023,0,0,not counted,481847,release.rst
