run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
gse-synth-1,2026-12-19,uncommitted,synth,,,,,,25566,143013
gse-gplace-td-1,2026-12-19,uncommitted,global_place (stopped),,,,0.634,,,
gse-synth-2,2026-12-19,uncommitted,synth,,,,,,23400,124181
gse-gplace-1,2026-12-19,uncommitted,global_place,-1579,-2737308,-11.4,0.099,,25324,130292
gse-place-1,2026-12-20,uncommitted,place (stopped in setup repair),-505,-267866,,,,,
gse-place-2,2026-12-20,uncommitted,place (setup repair only),-84.3,-7657,,,,,
gse-gplace-2,2026-12-20,uncommitted,global_place,-1225,-1155062,-11.4,0.10,,25303,129472
gse-place-3,2026-12-20,uncommitted,place,2.97,0,9.06,,,28797,161131
gse-place-4,2026-12-20,uncommitted,place,2.97,0,9.06,,,28802,161182
gse-place-5,2026-12-20,uncommitted,place,2.76,0,9.06,,,28873,160893
gse-cts-1,2026-12-20,uncommitted,cts (stopped in balancing),,,,,,,
gse-cts-2,2026-12-20,uncommitted,cts (stopped in balancing),,,,,,,
gse-cts-3,2026-12-20,uncommitted,cts (stopped in balancing),,,,,,,
gse-cts-4,2026-12-20,uncommitted,cts (stopped in balancing),,,,,,,
gse-cts-5,2026-12-20,uncommitted,cts (stopped in balancing),,,,,,,
gse-cts-6,2026-12-20,uncommitted,cts (stopped in setup repair),-223,-182099,,,,,
gse-balance-1,2026-12-20,uncommitted,balance (stopped in setup repair),-223,-182099,,,,,
gse-balance-2,2026-12-20,uncommitted,balance (stopped in hold repair),,,-75.1,,,,
gse-cts-7,2026-12-20,b9210c4,cts,,,,,,,
gse-balance-3,2026-12-20,b9210c4,balance,-92.8,-7373,-77.7,,,29764,166642
gse-groute-1,2026-12-20,b9210c4,groute (not finished at landing),,,,,,,
gse-synth-3,2026-12-20,8b24c19,synth,,,,,,23300,123198
gse-gplace-3,2026-12-20,8b24c19,global_place,-1625,-2379310,-11.4,,,,
gse-place-6,2026-12-20,8b24c19,place,-38.1,-201,9.05,,,30186,172372
gse-grt-probe-2,2026-12-20,8b24c19,global route probe on gse-place-6 (no tree),,,,0,,,
gse-cts-8,2026-12-20,8b24c19,cts,,,,,,,
gse-balance-4,2026-12-20,8b24c19,balance,-280.7,-54136,-123.5,,,31427,181159
gse-groute-2,2026-12-20,8b24c19,groute (stopped in repair_design after routing),,,,0,,,
gse-groute-3,2026-12-20,0022f62,groute (stopped in hold repair),,,-123.5,,,,
gse-groute-4,2026-12-20,f564ddd,groute (stopped in hold repair),,,-123.5,,,,
gse-groute-5,2026-12-20,616b15a,groute (stopped after 28 overflow passes),,,-57.0,,,,
gse-groute-6,2026-12-20,73ac77b,groute on a copy of gse-balance-4 (15 overflow passes),-514.3,-424081,-124.6,1012,,33506,211627
gse-cts-9,2026-12-20,c426bbd,cts,,,,,,,
gse-balance-5,2026-12-20,c426bbd,balance,-85.8,-2293,-76.0,,,31829,178190
gse-groute-7,2026-12-20,c426bbd,groute (in global route at landing; chains not ordered),,,,,,,
gse-groute-8,2026-12-20,98c2eb2,groute (chains ordered; 15 overflow passes twice),-410.2,-111298,-60.5,1041,,32769,190320
gse-droute-1,2026-12-20,522f7d8,droute (15 passes),,,,,8,,
gse-eco-1,2026-12-20,1099823,eco (stopped in the incremental global route of 22046 nets),-609.2,-256810,-80.8,,,,
gse-final-1,2026-12-20,b871344,final on gse-droute-1 without the ECO,-609.2,-256810,-80.8,,8,32769,190320
gse-place-7,2026-12-20,1bd3f58,place,-67.6,-513,9.1,,,30635,176463
gse-cts-10,2026-12-20,1bd3f58,cts,,,,,,,
gse-balance-6,2026-12-20,1bd3f58,balance,-125.7,-3815,-88.1,,,32502,184442
gse-groute-9,2026-12-20,1bd3f58,groute (15 overflow passes),-493.3,-131966,-53.4,620,,33626,198671
gse-signoff-2,2026-12-20,1ca74a6,sign-off timing ir routing on gse-final-1 (routing stopped),-609.2,-254000,-91.8,,,,
gse-droute-2,2026-12-21,1bd3f58,droute (killed for want of memory in pass 5),,,,,68,,
gse-droute-3,2026-12-21,1bd3f58,droute (10 passes),,,,,0,,
gse-final-2,2026-12-21,1bd3f58,final on gse-droute-3 without the ECO,-660.9,-276748,-71.1,,0,33626,198671
gse-signoff-3,2026-12-21,0bf91ac,sign-off in part on gse-final-2 (drc lvs crossings structure placement grid macros equiv ir),,,,,1,,
gse-place-8,2026-12-21,6152047,place,-127.6,-1992,8.6,,,30335,173882
gse-cts-11,2026-12-21,6152047,cts,,,,,,,
gse-balance-7,2026-12-21,6152047,balance,-182.2,-7169,-74.1,,,32026,180433
gse-groute-10,2026-12-21,aea8ddf,groute (stopped in the third round of congestion passes),,,-73.1,,,,
gse-groute-11,2026-12-21,6a6fc12,groute (15 overflow passes; repair on its parasitics stopped),,,-73.1,611,,,
gse-droute-4,2026-12-21,40560e8,droute (15 passes),,,,,1,,
gse-final-3,2026-12-21,40560e8,final on gse-droute-4 without the ECO,-511.9,-491430,-85.8,,1,33168,187667
gse-signoff-4,2026-12-21,7f5483a,sign-off in part on gse-final-3 (drc lvs crossings structure placement grid macros equiv ir),,,,,2,,
gse-eco-2,2026-12-21,d1380d1,eco (stopped in detailed route; timing not measured),,,,,,,
gse-eco-3,2026-12-21,497b594,eco (incremental detailed route failed: DRT-1231 in its first pass),,,,,,,
gse-eco-4,2026-12-21,e002f3f,eco (detailed route afresh: 15 passes),,,,,13,,
gse-final-4,2026-12-21,e002f3f,final on gse-eco-4,-477.2,-406305,-66.5,,13,33478,191561
gse-signoff-5,2026-12-21,e002f3f,sign-off of make signoff on gse-final-4 (cut off by the machine's shutdown; 9 groups passed; no verdict),,,,,,,
signoff-function-6,2026-12-21,d03f006,lock design bench coverage mutants on the replaced machine: 5 of 5 groups pass,,,,,,,
gse-place-9,2026-12-21,30fc5d0,place,-41.3,-284,9.1,,,30324,173606
gse-cts-12,2026-12-21,30fc5d0,cts,,,,,,,
gse-balance-8,2026-12-21,30fc5d0,balance,-88.8,-2987,-79.5,,,32187,181938
gse-groute-12,2026-12-21,30fc5d0,groute (15 overflow passes; trunk rule put back after it),-450.8,-277630,-62.9,673,,33410,197247
gse-droute-5,2026-12-21,30fc5d0,droute (10 passes; trunk at its 0.16 um rule),,,,,0,,
gse-final-5,2026-12-21,30fc5d0,final on gse-droute-5 without the ECO,-566.3,-591860,-157.1,,0,33410,197247
gse-eco-5,2026-12-21,30fc5d0,eco on gse-droute-5 (detailed route afresh: 15 passes),,,,,1,,
gse-final-6,2026-12-21,30fc5d0,final on gse-eco-5 (make signoff),-561.7,-587294,-138.2,,1,33730,194210
gse-cts-13,2026-12-22,3656493,cts (taps at their sinks' mean place; on gse-place-9),,,,,,,
gse-balance-9,2026-12-22,3656493,balance on gse-cts-13,-86.9,-3296,-87.6,,,32203,182156
gse-eco-fix-1,2026-12-22,ee310c4,trial incremental re-route of gse-eco-5's short (stopped by the out-of-memory killer),,,,,,,
gse-signoff-6,2026-12-22,30fc5d0,sign-off of make signoff on gse-final-6 (cut off at the session's end in the timing audit; 16 groups passed; slack and electrical open; lvs failed on 1 short; no verdict),-561.7,-557200,-130.3,,2,33730,194210
gse-signoff-drc-1,2026-12-22,6d603c4,sign-off drc only on gse-final-5 (open: V1.S.2 2 markers; 77419 markers in 16 rules not judged),,,,,2,,
gse-groute-13,2026-12-22,3656493,groute on gse-balance-9 (taps at their sinks' mean place; 15 overflow passes),-377.5,-241082,-55.3,705,,33512,198509
gse-groute-13b,2026-12-22,4a0184a,groute on gse-balance-9 with V1 keep-outs at the ICGx8DC CLK cuts (pin access unchanged),-377.5,-241082,-55.3,705,,33512,198509
gse-place-10,2026-12-22,4973fd0,place (index buffer SRAM against the top edge),-102.4,-4869,9.0,,,29999,171342
gse-cts-14,2026-12-22,4973fd0,cts (taps at their sinks' mean place),,,,,,,
gse-balance-10,2026-12-22,4973fd0,balance,-134.9,-10882,-89.7,,,31798,179209
gse-groute-14,2026-12-22,4973fd0,groute (15 overflow passes; no overflow left),-196.6,-47013,-64.2,0,,33067,194964
gse-signoff-7,2026-12-22,3b36ece,sign-off verdict of make signoff on gse-final-6 (SIGNOFF FAIL: 21 groups passed; routing failed on 1 short; drc lvs slack clocks electrical goals open),-561.7,-557200,-130.3,,2,33730,194210
gse-droute-6,2026-12-22,4973fd0,droute on gse-groute-14 (9 passes; trunk guides and V1 keep-outs),,,,,0,,
gse-eco-6,2026-12-22,4973fd0,eco on gse-droute-6 (incremental route of 7695 nets and 155459 neighbours: 8 passes),,,,,0,,
gse-final-7,2026-12-22,4973fd0,final on gse-eco-6 (GDS),-246.9,-104860,-9.5,,0,33363,191632
gse-signoff-8,2026-12-22,c1bb464,sign-off --only drc lvs routing on gse-final-7 (lvs and routing pass; drc fails only on its stale V1.S.2 pending row: no marker),,,,,0,,
gse-synth-4,2026-12-22,bf9c871,synth (rebuild on a replaced machine),,,,,,23309,123195
gse-place-11,2026-12-22,bf9c871,place (rebuild: equal to gse-place-10),-102.4,-4869,9.0,,,29999,171342
gse-cts-15,2026-12-22,bf9c871,cts (rebuild),,,,,,,
gse-balance-11,2026-12-22,bf9c871,balance (rebuild: equal to gse-balance-10),-134.9,-10882,-89.7,,,31798,179209
gse-groute-15,2026-12-22,bf9c871,groute (rebuild: 15 overflow passes; no overflow left; wire 0.07% under gse-groute-14),-199.6,-50735,-61.9,0,,33067,194964
gse-droute-7,2026-12-22,bf9c871,droute on gse-groute-15 (15 passes; 1 M2 spacing marker left at the index buffer SRAM's pin edge),,,,,1,,
gse-eco-7a,2026-12-22,62e8bbd,eco on gse-droute-7 (stopped in its extraction to add the marker's net to the reroute),,,,,,,
gse-eco-7,2026-12-23,6932bfd,eco on gse-droute-7 (slew 20% inside the limit: 8373 buffers; hold 718 buffers; 15 passes; 26 markers at a write-combine SRAM pin edge),-250.5,-116726,-14.5,,26,,196907
gse-swap-1,2026-12-23,62e8bbd,swap on gse-eco-7 (crashed at the first threshold swap in the global router's dirty-net callback),,,,,,,
gse-swap-2,2026-12-23,62e8bbd,swap on gse-eco-7 with the global router started (no progress in 40 minutes; stopped; the stage left the flow),,,,,,,
gse-reroute-1,2026-12-23,0ae50b6,reroute on gse-eco-7 (757 nets at the 26 markers; 30 passes; 9 markers left at the same SRAM pin edge),,,,,9,,
gse-final-8,2026-12-23,0ae50b6,final on gse-reroute-1 (GDS; 9 router markers left at one SRAM pin edge),-250.5,-117119,-15.1,,9,33823,196907
gse-signoff-9,2026-12-23,3872e5f,sign-off --only drc lvs routing on gse-final-8 (drc passes in its judged rules; lvs and routing fail on the 9 router markers at one SRAM pin edge),,,,,9,,
gse-synth-5,2026-12-23,faab10c,synth (52% pass; the same netlist as gse-synth-4),,,,,,23400,123195
gse-place-12,2026-12-23,faab10c,place at 52% (placement by wire length),-17.9,-30.2,9.0,,,29499,165464
gse-balance-12,2026-12-23,faab10c,balance at 52%,-62.5,-1124.8,,,,31351,173063
gse-groute-16,2026-12-23,faab10c,groute at 52% (15 congestion passes; overflow left in the write-combine corner and under the read path),-479.6,-158764,-327.7,40831,,32545,187983
gse-gplace-td-2,2026-12-23,faab10c,global_place timing-driven on gse-synth-5 (no scan stitching; 2563 s),,,,,,,
gse-place-td-2,2026-12-23,faab10c,place on gse-gplace-td-2,5.1,0,9.3,,,27663,149463
gse-place-13,2026-12-23,faab10c with the global placement of ac01d17,place at 52% (timing-driven global placement with the flow's scan stitching),7.1,0,9.4,,,27688,149965
gse-balance-13,2026-12-23,faab10c with the global placement of ac01d17,balance at 52%,-15.3,-75.0,,,,29556,159961
rev-function,2026-12-23,584ed56,function checks of the revised RTL (bench 16/16; coverage 99.62% and 99.31%; mutants 27 of 30 and 20 of 20),,,,,,,
gse-synth-6,2026-12-23,584ed56,synth of the revised RTL (52% outline 299.4 x 190.1 um),,,,,,25200,135580
gse-handoff-1,2026-12-23,6c0c82f,hand-off views and end-of-life timing of gse-final-8 (all read back; func SS setup -261.3 ps; FF hold -7.7 ps),-261.3,-125400,-7.7,,,,
gse-groute-17,2026-12-23,faab10c with the global placement of ac01d17,groute at 52% on timing-driven placement (overflow left in the top-left corner at the scatter pins),-380.6,-22112,-111.2,2166,,30699,174542
gse-place-15,2026-12-23,1841eda,place of the revised RTL at 52% (timing-driven global placement 2843 s),5.8,0,9.3,,,29994,165707
gse-balance-15,2026-12-23,584ed56,balance of the revised RTL at 52% (setup met after the tree; worst the sending port registers' ready inputs),0.6,0,,,,31918,174914
gse-place-14,2026-12-23,ac01d17,place at 52% (timing-driven; scatter pins east of the write-combine macros),6.4,0,,,,27664,149552
gse-balance-14,2026-12-23,ac01d17,balance at 52%,-1.9,,,,,29629,160000
gse-groute-18,2026-12-23,ac01d17,groute at 52% (90 overflowed tracks),-377.6,-15960,-37.4,90,,30723,174036
gse-groute-19,2026-12-23,584ed56,groute of the revised RTL at 52% (132 overflowed tracks; worst the write-combine hit lookup),-204.8,-23475,-48.9,132,,33144,190579
gse-droute-8,2026-12-23,ac01d17,droute at 52% on gse-groute-18 (stopped by the session's end after the sixth pass at 2438 violations),,,,,2438,,
gse-synth-7,2026-12-23,9404e8a,synth with the burst path (52% outline 306.3 x 194.4 um),,,,,,26353,145012
gse-droute-9,2026-12-23,e21fcea,droute of the revised RTL at 52% on gse-groute-19 (15 passes; 1382 of the markers beside the scatter data pins),,,,,1545,,
gse-final-noeco-1,2026-12-23,e21fcea,final stage on gse-droute-9 without the ECO (extracted),-325.0,-53704,-55.9,,1545,33144,190579
gse-clock-tree52,2026-12-23,d7ee40e,groute of the revised RTL at 52% with the new clock tree (clk52/g2; 24 taps; trunk at the rule's width in the estimates),-116.7,-3600,-11.3,32,,,182094
gse-place-16,2026-12-23,d7ee40e,place with the burst path at 52% (global placement 2356 s),7.6,0,9.5,,,31500,
gse-balance-16,2026-12-23,d7ee40e,new clock tree and balance with the burst path (insertion 274.7 ps and skew 32.8 ps at the trunk rule's width; hold before groute repair),5.0,0,-38.8,,,33317,
gse-groute-20,2026-12-23,d7ee40e,groute with the burst path and the new clock tree at 52% (42 overflowed tracks; worst the head's burst mask into the merge-word gate enables),-248.6,-19869,-19.7,42,,33930,192866
gse-synth-8,2026-12-23,6004197,synth with the gate-enable and request-copy change (52% outline 309.7 x 196.6 um),,,,,,26500,146279
rev54-function,2026-12-23,6004197,function checks of the gate-enable change (bench 16/16; coverage 99.79% and 99.69%; mutants 28 of 30 and 20 of 20),,,,,,,
rev53-groute,2026-12-23,d7ee40e,groute of the burst-path netlist rebuilt on a new machine (repeats gse-groute-20 exactly),-248.6,-19869,-19.7,42,,33930,192866
gse-place-17,2026-12-23,6004197,place with the gate-enable change at 52%,6.9,0,9.0,,,,
gse-balance-17,2026-12-23,6004197,new clock tree and balance with the gate-enable change,1.7,0,,,,,
gse-groute-21,2026-12-23,6004197,groute with the gate-enable change at 52% (169 overflowed tracks; worst present_onehot into the candidate fields),-279.0,-51140,-14.9,169,,34349,195801
gse-synth-9,2026-12-23,ee06bbc,synth with the presented entry left out at the end of the candidate cycle (outline 309.7 x 196.6 um; starting utilization 51.6%),,,,,,27000,150613
rev55-function,2026-12-23,ee06bbc,function checks of the candidate-cycle change (bench 16/16; coverage 99.79% and 99.69%; mutants 28 of 30 and 20 of 20),,,,,,,
gse-synth-10,2026-12-23,50ca941,synth with the rotator's select copies (not yet through the flow),,,,,,27000,151183
rev56-function,2026-12-23,50ca941,function checks of the rotator's select copies (bench 16/16; coverage 99.80% and 99.69%; mutants 28 of 30 and 20 of 20),,,,,,,
gse-droute-10,2026-12-23,6004197,droute of gse-groute-21 on 10 threads (6442 s; 19 markers at the index SRAM's pin edge),,,,,19,,
gse-final-noeco-2,2026-12-23,6004197,final stage on gse-droute-10 without the ECO (extracted; clock insertion 410.3 ps and skew 72.5 ps; 18112 slew violators),-410.7,-143455,-69.7,,19,34349,
gse-groute-22,2026-12-24,ee06bbc,groute of the candidate-cycle change at 52% (no overflow; worst an entry's valid flag into the candidate fields),-96.8,-6447,-12.8,0,,34665,199359
interface-probes,2026-12-24,50ca941,function probes of the interface specification (halt beats; 55 and 56 bursts written word by word; stride -8 at LANES 6; read latency 1 to 128; mc_wr after grant; completion error bit; all BENCH PASS),,,,,,,
indexed-gather-rate,2026-12-24,50ca941,function probes of the indexed gather rate (VLI of 40000 with each group of eight indices reversed; LANES 2/3/4/6 at read latency 1/24/100; 2000 at LANES 2; 2824-2986 at 3; 3396-3764 at 4; 3620-3660 at 6; all BENCH PASS),,,,,,,
bench-faults-probe,2026-12-26,55b4678,function probe of the two added cases on RTL copies with one fault each (lost reset of an entry's valid flag: core_reset fails; youngest[i] inverted in the age update: order fails; fault-free RTL passes both),,,,,,,
bench-faults-function,2026-12-26,55b4678,function checks with the pick-order and post-reset cases (bench 16/16; coverage 99.80% and 99.69%; mutants 28 of 30 and 20 of 20),,,,,,,
bench-faults-gatesim,2026-12-26,55b4678,gate-level simulation of the 12 runs on the netlist of make synth (12 of 12 pass from four starts; final netlist item fails: no routed database on this machine),,,,,,,
