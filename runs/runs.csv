run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization_pct,record,result
synth-e4-first,9a8a364..b64c970,unit syntheses,,,,,,,59500,,trial-synthesis.rst,"sum of unit syntheses, four engines"
place-1,b64c970,detailed placement before repair,-1.92,-264.92,-0.69 (no tree),,not run,1831605,,47 (die 2700 um),first-placement.rst,"clear fan-out, BIST compare and decoder pick fail"
synth-e3,214ccd7,synthesis,-0.30 (estimate),,,,,2364755,58499,,trial-synthesis.rst,"flat, three engines"
synth-e3-units,214ccd7,synthesis by unit,,,,,,,59185,,trial-synthesis.rst,
synth-e4-units,214ccd7,synthesis by unit,,,,,,,62255,,trial-synthesis.rst,
synth-e5-units,214ccd7,synthesis by unit,,,,,,,65410,,trial-synthesis.rst,
place-2,d98d1f4,detailed placement before repair,-2.65,-512.27,-0.69 (no tree),0.0991 (placement),not run,1787681,58499,52.6 (die 2605 um),second-placement.rst,queue read pointers unbuffered before repair
place-2-repaired,d98d1f4,detailed placement after setup repair,+0.78,0.00,-0.69 (no tree),0.0991 (placement),not run,1787681,,52.6,second-placement.rst,met; placed netlist equal to the RTL
mutants-1,b64c970,mutants,,,,,,,,,mutants.rst,"23 of 30 caught, 15 of 20 in control logic"
mutants-2,93b7fed,mutants,,,,,,,,,mutants.rst,"23 of 30, 17 of 20"
mutants-3,50b9ef3 + bench 2bbded4,mutants,,,,,,,,,mutants.rst,"26 of 30, 17 of 20 (both bars met)"
place-3,730b623,detailed placement before repair,-1.75,-23.42,-0.69 (no tree),,not run,,58499,52.4 (die 2605 um),second-placement.rst,CI run on a fresh clone
place-3-repaired,730b623,detailed placement after setup repair,+0.65,0.00,-0.69 (no tree),,not run,,,52.4,second-placement.rst,met; placed netlist equal to the RTL; CI green in 8 min 45 s with mutants
timing-trials,edb7d9b / model,timing unit decode rate,,,,,,,,,timing-acquisition.rst,"FM0 250 kHz 207 -> 220 of 240 built; history trials not built"
coverage-1,42bac81 + bench,coverage,,,,,,,,,coverage.rst,"lines 99.2%, branches 98.7%; mutants 26/30 and 17/20"
power-1,ad5b254 (not kept) layout,routed power and IR (scratch configuration),,,,,,,,,first-power.rst,"85.7 mW; VDD 0.74%, VSS 0.67%; current density 51% of allowed"
fill-placed,placed layout of 730b623,seal ring and fill on the placed design,,,,,,,,,fill-placed.rst,"density deck passes with fill_8 to fill_1; GatPoly 17.75%"
full-1,d113d31 (not kept),full sign-off on the routed layout without seal ring and fill,,,,,density fails; Slt.c 10,,,,first-full-pass.rst,"timing met in every mode; crossings, top layer and slits found; stopped in the extra DRC rules"
full-2,93b4233 (not kept),full sign-off on the sealed and filled GDS,+0.31,0.00,+0.08,3 tracks (global route),21 density markers,1363562,71420,52.2 (sign-off) / 52.5 (own),first-full-pass.rst,"SIGNOFF FAIL on 18 stale pending rows; every check passes but DRC density and record; IR 0.80%; 86.8 mW; LVS clean"
record-1,93b4233 (not kept) layout,sign-off figures recorded,+0.31,,+0.08,,,1363562,58371,,first-full-pass.rst,"size, placement, slack, routing, clocks, power and IR pass; runs/signoff.csv written"
drc-3,95426a1 (not kept),DRC of the first denser fill,,,,,density clean; 20253 fill markers (MxFil.a2 and off-grid),,,,first-full-pass.rst,"Metal2 39.38%; strips too long and 1 nm off the grid"
drc-4,c662075 (not kept),DRC of the fill with cut strips,,,,,density clean; 2954 off-grid fill edges,,,,first-full-pass.rst,"Metal2 38.97%; extra1 and extra2 clean, other extra decks not finished"
drc-5,388258a (not kept),DRC of the fill on the grid,,,,,clean,,,,first-full-pass.rst,"Metal2 38.96%; Pad.fR noted"
full-3,4f9a65f,full sign-off on the sealed and filled GDS rebuilt from the committed state,+0.31,0.00,+0.08,,clean (705 Pad.fR inside the kit's cells noted),1363562,71420,52.2 (sign-off) / 52.5 (own),first-full-pass.rst,"SIGNOFF PASS; every figure equal to full-2; IR 0.80%; 86.8 mW; LVS clean; runs/signoff.csv written"
antenna-1,4f9a65f layout,antenna rules of the kit's deck with a diode credited only where joined,,,,,0 antenna markers,,,,first-full-pass.rst,"31 rules, 25 min on one core"
account-1,f0fbc74 layout,cell account of the full-3 layout,,,,,,,71420,,cell-account.rst,"58,332 synthesized standard cells to 71,420 routed; 16,431 added by the layout"
cells-1,2da5d9d,synthesis and detailed placement; router crash in the ECO stage,+1.02 (placement),,,,not run,,58125,,cell-account.rst,"channel unit constants and copies out: 67 registers and 272 cells fewer; design and size pass, bench 17 of 17, early pass; ECO panicked"
fill-margin,7682565 fill on the 4f9a65f layout,Metal2 fill combed twice more; density deck on the new GDS,,,,,density: no marker at the kit's limits,,,,fill-margin.rst,"worst Metal2 800 um window 25.17% to 28.13%; Metal2 38.96% to 40.37% of the die; other layers unchanged"
clock-grt,f0fbc74 + tree settings (not kept),global route of 13 tree settings,,,,,,,,,clock-tree.rst,"best at global route: skew bound 0.3 ns, leaf slew 130 ps, leaves of 8, buffers only (2627 buffers, 11 levels, setup +0.82)"
clock-a,f0fbc74 + tree A (not kept),routed; sign-off slack clocks electrical,+0.57,0.00,+0.06,,,,,,clock-tree.rst,"2627 buffers, 11 levels, clock 13.7 mW; hold below full-3 at both corners"
clock-a-eco,f0fbc74 + tree A + ECO hold margin 0.1 (not kept),routed; sign-off slack clocks electrical,+0.57,0.00,+0.06,,,,,,clock-tree.rst,"fast hold +0.065 for 1247 more delay cells"
clock-b,f0fbc74 + tree B (not kept),routed; sign-off slack clocks electrical,+0.56,0.00,+0.06,,,,,,clock-tree.rst,"2360 buffers, 11 levels, clock 15.2 mW; hold below full-3"
clock-c,f0fbc74 + tree C (not kept),routed; sign-off slack clocks electrical,+0.70,0.00,+0.03,,,,,,clock-tree.rst,"2600 buffers, 12 levels; hold below full-3"
clock-d,f0fbc74 + tree D (not kept),routed; sign-off slack clocks electrical,+0.88,0.00,+0.06,,,,,,clock-tree.rst,"2538 buffers, 15 levels; hold below full-3"
clock-e,f0fbc74 + tree E (not kept),routed; sign-off slack clocks electrical,+0.56,0.00,+0.08,,,,,,clock-tree.rst,"2827 buffers, 15 levels, clock 14.1 mW, 1278 hold cells; fast hold +0.076 below full-3's +0.081"
synth-replay,e3d5e3c,synthesis,-0.010 (estimate),,,,,2481803,66959,56.1 (estimated),timing-replay.rst,"flat, three engines, timing unit with history and replay"
synth-replay-units,e3d5e3c,synthesis by unit,,,,,,,67574,,timing-replay.rst,"timing unit 16,668"
place-replay,0ec31f7,detailed placement before repair,-2.30,-218.82,-0.70 (no tree),,not run,1926063,,56.6 (die 2605 um),timing-replay.rst,timing unit's port address and configuration choice fail before repair
place-replay-repaired,0ec31f7,detailed placement after setup repair,+0.67,0.00,-0.70 (no tree),,not run,1926063,,56.6,timing-replay.rst,met; floorplan and scan targets met
main-1,57667e5,flow to the sealed GDS with the replay engine; sign-off slack clocks electrical,+0.62,0.00,+0.09,,,,,56.3 (own),clock-tree.rst,"equivalence with the RTL proved, scan flush and four-state reset pass, floorplan targets met"
clock-e2,57667e5 + tree E (not kept),routed; sign-off slack clocks electrical,+0.54,0.00,+0.07,,,,,,clock-tree.rst,"setup and hold below the kept tree, so not kept"
full-4,3f46f0b,full sign-off with --record on the layout with the replay engine,+0.62,0.00,+0.09,,clean,1506433,80710,56.3 (sign-off),closure.rst,"SIGNOFF OPEN: 30 passed, mutants 23 of 30 open (bench before its replay runs); IR 0.88%; 91.4 mW; LVS clean; bench 18.4 s"
antenna-2,3f46f0b layout,antenna rules of the kit's deck with a diode credited only where joined,,,,,0 antenna markers,,,,closure.rst,"31 rules, one core"
rates-3000,35c5293 model,decode rates on held-out indices 3000 to 3239 at 0.34,,,,,,,,,closure.rst,"FM0 250 kHz 233, Miller-2 226, Miller-4 235, 40 kHz 240 and 240 of 240"
full-5,1c229a8 (clean checkout),make signoff --record; stopped in the sign-off step for full-6,,,,,,,,,closure.rst,"final DEF and netlist byte for byte equal to full-4; mutants would have stayed at 25 of 30"
release-1,ddd7522 (clean checkout),signoff run --release -j 4 beside full-6; stopped after 15 minutes,,,,,,,,,closure.rst,"stopped to keep memory for full-6 (36 of 47 GB in use); lock, rebuilt, design, equiv, placement, crossings and antenna had passed; no verdict"
full-6,ddd7522 (clean checkout),make signoff: flow from synthesis to the sealed GDS; full sign-off and own checks,+0.62,0.00,+0.09,,clean,1506433,80710,56.3 (sign-off),closure.rst,"SIGNOFF PASS: 32 passed, frozen and levels not applicable; record held to full-4; mutants 26 of 30 and 16 of 20; bench 18.3 s; own checks pass"
resize-1,ffcb78a,"flow from the floorplan to the sealed GDS on the 2,681 um outline (router's own timing)",+0.66 (after the tree),0.00,+0.10,"7 gcell edges over the adjusted capacity, all with free tracks",0 router violations,,,52.1 (own),resize.rst,floorplan and scan targets met with the band narrowed to 1 point
resize-pre,resize-1 layout,"sign-off placement, routing, slack and power with --record",+0.547,0.00,+0.055,,0 router violations,1505517,81423,51.98 (sign-off),resize.rst,"passed; figures written to runs/signoff.csv; 91.3 mW"
full-7,a61d389 (clean checkout),make signoff; stopped after 14 minutes,,,,,,,,,resize.rst,stopped so that the release's pending rows could name the decode-rate cause; final DEF and netlist equal to resize-1
density-2,resize-1 GDS,kit's density deck with the metal window minimum raised to 40%,,,,,AFil.g2: 1 window at 22.9%,,,,resize.rst,"the window over the monitor square, which took no fill; lowest metal windows 26.6% (Metal1), 27.0%, 26.1%, 27.0%, 30.8%"
full-8,49b3d37 (clean checkout),make signoff; stopped after 7 minutes,,,,,,,,,resize.rst,stopped when density-2 found the Activ window
resize-2,5fc0948,make gds: seal ring and fill with Activ fill in the monitor square,,,,,,,,,resize.rst,Activ fill 0.413 mm2 (0.350 before)
full-9,5fc0948 (clean checkout),make signoff; stopped after 55 minutes in its DRC,+0.547,0.00,+0.055,,density deck: no marker,,,,resize.rst,"rebuilt failed (order of the reset's arcs in the typical Liberty view) and antenna failed (one net into PROJ0, 254 against 200); 26 other checks passed, LVS and IR among them"
resize-3,3bf0dd6,"make gds from the ECO stage with the antenna margin, make views-commit; sign-off antenna, rebuilt, routing and slack",+0.547,0.00,+0.055,,0 router violations,,,,resize.rst,"passed; 65 nets bridged"
density-3,3bf0dd6 GDS,make fill-windows: kit's density deck with the metal window minimum raised to 40%,,,,,no marker of another rule,,,,resize.rst,"lowest windows Metal1 26.64% (over the monitor square), Metal2 27.00%, Metal3 26.09%, Metal4 26.97%, Metal5 30.81%"
full-10,3bf0dd6 (clean checkout),make signoff: flow from synthesis to the sealed GDS; full sign-off and own checks,+0.547,0.00,+0.055,,clean,1505517,81423,51.98 (sign-off),resize.rst,"SIGNOFF FAIL on the record alone (excepted endpoints 3,194 against the recorded 3,190); 31 passed; IR 0.86%; 91.3 mW; bench 22.8 s; own checks pass"
record-exc,3bf0dd6 layout,sign-off exceptions check with --record,,,,,,,,,resize.rst,"excepted endpoints 3,194 written to runs/signoff.csv (commit 424af64)"
full-11,424af64 (clean checkout),make signoff,,,,,,,,,resize.rst,"cut off with its machine before its verdict; build lost"
full-12,6ec4756 (clean checkout),make signoff: flow from synthesis to the sealed GDS; full sign-off and own checks,+0.547,0.00,+0.055,,clean,1505517,81423,51.98 (sign-off),resize.rst,"SIGNOFF PASS, 32 passed; figures equal full-10's; own checks and current density pass"
release-2,6ec4756 (build of full-12),signoff run --release,+0.547,0.00,+0.055,,clean,1505517,81423,51.98 (sign-off),resize.rst,"SIGNOFF PASS under the release bars, 32 passed"
requests-study,62cdd36 model,"replay request rules in the model (expiry, drops, REPLAY_PILOT 5 and 6)",,,,,,,,,replay-requests.rst,"expiry below REPLAY_PILOT chosen: engine busy in noise on 16 channels 44% FM0 and 93% Miller-2 (60% and 99.9% in 1.0), design sets 681 683 698 as 1.0, portal 685 and 670 (682 and 651)"
rates-4000,62cdd36 model,decode rates of 1.1 on fresh indices 4000 to 4239 at 0.34,,,,,,,,,replay-requests.rst,"FM0 229, Miller-2 232, Miller-4 231 of 240; offsets of -10% and +10%: 159, 130, 66"
noise-60-expiry,62cdd36 model,60 s of noise alone with the expiry,,,,,,,,,replay-requests.rst,"2 false replies in FM0 and 1 in Miller-2 at 250 kHz, as in 1.0"
mutants-eco,926754c,sign-off mutants on the 1.1 configuration,,,,,,,,,mutants.rst,"26 of 30 and 17 of 20 caught; survivors in the changed logic: round-robin turn 9, fill count bit 0 of channel 12"
eco-equivalence-1,214946e~1,first make eco-equivalence,,,,,,,,,eco-release-1.1.rst,"failed: called make equivalence with the patched synthesis folder, which rebuilt the 1.0 layout from the patched netlist; target rewritten, 1.0 layout rebuilt"
eco-1,c07f2e5,sign-off of the 1.1 configuration,,,,,,,,,eco-release-1.1.rst,"stopped: the netlist reader refused a wire and a cell both named eco_pending_clear; nets renamed eco_net_*"
eco-2,28fb8d8,sign-off of the 1.1 configuration (make eco-signoff),0.547,,0.055,,still running,,2 cells added,,eco-release-1.1.rst,"every check that had ended passed (DRC extra rules, goals, faults and record still running at landing); 91.32 mW, IR 0.86% and 0.80%; frozen: 2 added, 0 removed, resized or moved, 13 nets rerouted"
ci-dry-c07f2e5,c07f2e5,.ci/run on a fresh clone with an empty HOME,,,,,,,,,,"passed in 42 min beside two fills and a sign-off run; 1.1 lock, design and bench pass"
waves-96,ff4541a,"wave of 16 replies after noise, seeds 101 to 196, timing model on the chip testbench's projected samples (waves.py)",,,,,,,,,replay-requests.rst,"decoded of 1,536: 1.0 1,514; expiry below 4 1,515 (+1, 95% interval -8.6 to +10.6); expiry at 0 1,514; no replay 1,518; expiry kept"
waves-96-model,ff4541a,"the same waves from the models' own projected samples (waves.py --samples model)",,,,,,,,,replay-requests.rst,"1,522, 1,521, 1,521 and 1,526 in the same order, every difference within its interval"
portal-rules,ff4541a,"720 FM0 and 720 Miller-2 design replies with noise on 15 channels, every rule, paired (rates.py --rules)",,,,,,,,,replay-requests.rst,"FM0 682, 685 (+3, -1.4 to +7.4), 685, 676; Miller-2 651, 670 (+19, +8.2 to +29.8), 665, 645; busy 59.9/99.9, 44.1/93.3, 47.7/97.8, 0"
bench-eco-18,212b4a9,"sign-off lock, design, bench and goals of the 1.1 configuration with the mixed run restored and the wave as its second part",,,,,,,,,eco-release-1.1.rst,"bench 17 of 17 passed, 60 s under load; bench_mixed_decoded 17, wave 16 and 12; goals incomplete under --only (no layout figures)"
full-13,f7d7064 (clean clone),"make signoff: 1.0 and 1.1 side by side, own checks on both layouts",,,,,,,,,eco-release-1.1.rst,"stopped: the two runs and a CI dry run filled 47 GB and the kernel stopped the 1.1 run after 32 min (17 checks passed); 1.0 stopped after 47 min with 22 passed; own checks passed on both layouts; layouts byte for byte as before"
release-3,f7d7064 (build of full-13),signoff run of the 1.1 configuration --release,+0.547,0.00,+0.055,,clean (extra rules left out by rule),1.5055e+06,,,eco-release-1.1.rst,"SIGNOFF FAIL: 32 passed, record failed (no row for the 1.1 configuration); goals, faults, frozen pass; mutants 26 of 30 and 16 of 20; current density 54.5% worst item"
ci-dry-f7d7064,f7d7064,.ci/run on a fresh clone with an empty HOME,,,,,,,,,,"passed in about 57 min beside the release run; 1.1 lock, design and bench pass"
record-eco,f7d7064 (build of full-13),"signoff run of the 1.1 configuration --only bench,size,placement,routing,power,slack,constrained,exceptions --record",+0.547,,+0.055,,,1.50554e+06,,,eco-release-1.1.rst,"8 passed; 20 figures of the 1.1 configuration written to runs/signoff.csv, equal to release-3's"
release-4,f7d7064 (build of full-13),signoff run of the 1.1 configuration --release after the record,+0.547,0.00,+0.055,,clean (extra rules left out by rule),1.50554e+06,,,eco-release-1.1.rst,"SIGNOFF PASS: 33 passed, levels not applicable; record 22 of 22; mutants 26 of 30 and 16 of 20"
power-window-1,0084c0d,make power-window: chip bench under the engines' probe,,,,,,,,,receive-fixes.rst,"window 2727.853 to 2732.191 us; two or more engines tracing back 95.9%, all three 78.0%; the first release's window gives 22.7% and fails"
units-24,c292daf,"timing unit run.sh (18 runs and control with jitter) and channel unit run.sh (7 runs) on the merged RTL",,,,,,,,,receive-fixes.rst,"all pass; long_replies 10 of 10, config_write 10 of 10, config_bound 4 of 4, stop 4 of 4 (before: 8, 8, 3 and 1); channel unit stop seeds 6 and 7 pass (before: BENCH FAIL)"
layout-14,c292daf,make gds: flow from synthesis to the sealed and filled GDS on the same floorplan,,,,,,,80770,,receive-fixes.rst,"67,221 cells from synthesis; the flow's own estimate after the repair stage +0.617 ns setup and +0.090 ns hold; a clean clone of 35ec2da gave the same DEF and netlist byte for byte"
record-14,cf2afc0 (working build of layout-14),"signoff run --only bench,size,placement,routing,power,ir,slack,electrical,constrained,exceptions --record",+0.358,0.00,+0.076,,no marker (routing check),1.50499e+06,80770,,receive-fixes.rst,"10 passed; 20 figures written to runs/signoff.csv; power 101.97 mW over 4.34 us; IR 0.98% and 0.90%; current density 55.8% (make current-density); logic cells 63,866"
ci-dry-cf2afc0,cf2afc0,.ci/run on a fresh clone with an empty HOME,,,,,,,,,,"passed in 44 min beside record-14; lock, design, bench, coverage and mutants pass, the flow, equivalence, scan flush, four-state reset, early run and floorplan check pass"
full-14,35ec2da (clean clone) brought to 2945218,make signoff: flow from synthesis to the sealed GDS; full sign-off and own checks,+0.358,0.00,+0.076,,clean (every deck and extra rules),1.50499e+06,80770,51.97 (sign-off),receive-fixes.rst,"SIGNOFF PASS, 32 passed, frozen and levels not applicable; own checks and current density (55.8%) pass; figures equal record-14's; 2 h 43 min beside release-5"
release-5,2945218 (build of full-14),signoff run --release,+0.358,0.00,+0.076,,clean (extra rules left out by rule),1.50499e+06,80770,51.97 (sign-off),receive-fixes.rst,"SIGNOFF PASS under the release bars, 32 passed, record 22 of 22, mutants 26 of 30 and 16 of 20; 1 h 53 min beside full-14"
