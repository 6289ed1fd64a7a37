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
