run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),utilization (%),cells
slice-1,2026-12-21,c0e1ba8,placed,-4.0,-6.0,27.4,,,2331.4,53.6,16209
slice-2,2026-12-21,343e276,placed,80.8,0.0,31.7,,,2365.0,53.9,16280
slice-3,2026-12-21,f53e3ca,placed,57.0,0.0,27.3,,,2368.5,53.9,16365
slice-4,2026-12-21,9ef5e56,placed,75.7,0.0,31.7,,,1969.7,54.0,13374
slice-5,2026-12-21,9ef5e56,placed,46.6,0.0,31.8,,,2844.0,53.9,19953
slice-6,2026-12-21,44fb03b,placed,46.6,0.0,31.8,,,2844.0,53.9,19953
top-1,2026-12-21,f3867ea,placed,-432.3,-20208.6,12.4,,,2826.6,68.1,16747
top-2,2026-12-21,500643e,global placement,-936.9,-44755.2,-6.9,,,,,
top-3,2026-12-21,ac8fce1,global route,-648.2,-64068.6,13.1,0,,2876.2,69.3,17508
top-4,2026-12-21,7e47686,global route,-699.3,-60200.3,13.1,0,,2875.4,69.3,17477
top-5,2026-12-21,7e47686,global route,-269.4,-22502.1,13.3,0,,3216.9,69.6,19105
top-6,2026-12-21,78a7495,global route,-469.9,-7895.1,12.6,0,,3678.4,69.8,21508
top-7,2026-12-21,c70a52b,global route,-255.1,-6149.1,13.3,0,,3620.3,69.8,21236
top-8,2026-12-21,187a00d,global route,0.8,0.0,13.5,0,,3656.8,69.8,21590
slice-7,2026-12-21,bfb8e4a,clock tree (hold repair stopped: RSZ-0060),20.8,0.0,-215.0,,,2937.3,54.6,20441
slice-8,2026-12-21,bfb8e4a,global route (detailed route stopped: DRT-0073),21.0,0.0,29.0,0,,3084.9,55.7,22456
slice-9,2026-12-21,bfb8e4a,global route (detailed route stopped: DRT-0073),25.8,0.0,29.5,0,,3079.7,55.7,22390
slice-10,2026-12-21,3d1335e,routed (fill stopped: DPL-0050),16.2,0.0,31.4,0,0,3101.6,55.9,22679
slice-11,2026-12-21,bb4b17e,GDS and views; sign-off OPEN (ir),28.0,0.0,8.0,0,0,3101.6,55.9,22679
slice-12,2026-12-21,7efad3e,GDS and views; sign-off PASS,45.0,0.0,9.2,0,0,3093.5,55.8,22570
top-9,2026-12-21,92a48de,clock tree,-543.9,-18293.0,-586.2,,,3847.1,69.9,22554
top-10,2026-12-21,92a48de,clock tree,-134.0,-1316.5,-74.1,,,4558.7,70.4,32066
top-11,2026-12-21,92a48de,clock tree,-134.0,-1321.4,-74.1,,,4214.1,70.1,27336
top-12,2026-12-21,92a48de,clock tree,-139.9,-1389.4,-11.1,,,4284.4,70.2,27305
top-13,2026-12-21,92a48de,clock tree,-131.5,-1564.2,14.4,,,4229.7,70.2,26694
top-14,2026-12-21,1b2f979,GDS and views,-205.2,-3736.6,-1.3,0,0,4242.1,70.2,26819
top-15,2026-12-21,3e82faf,global route,-169.7,-3392.1,13.5,0,,3763.7,69.9,21382
slice-13,2026-12-21,36ac93a,GDS and views; sign-off PASS,45.2,0.0,9.2,0,0,3093.5,55.8,22570
top-16,2026-12-21,af26e13,routed; ECO stopped (RSZ-0074),-122.5,,5.2,0,0,4223.3,70.2,25778
top-17,2026-12-21,3bf3a73,GDS and views,-12.2,-34.5,5.2,0,0,4665.8,70.4,29937
top-18,2026-12-21,3bf3a73 with per-bank read pointers,placed (stopped),-119.6,-2349.6,12.7,,,,,21751
grid trial 2 on top-17 (old grid),2026-12-21,3bf3a73,global route after the tree (trial),-33.4,-1487.5,37.7,0,,4665.6,70.4,29936
grid trial 2 on top-17 (new grid),2026-12-21,399e5e5,global route after the tree (trial),-46.6,-1469.4,37.5,0,,4665.6,70.4,29936
ECO trial 1 on top-17,2026-12-21,ea7b2e8 (30% margins),ECO (trial),-136.8,-518.5,4.8,,0,,,
ECO trial 2 on top-17,2026-12-21,ea7b2e8 (30% margins without BUFx2 and BUFx3),ECO (trial),-77.8,-189.9,3.3,,0,,,
clock trial 1 on top-17,2026-12-21,4982e1d,clock tree (trial),-49.3,-3449.0,9.6,,,4668.1,,29920
top-19 placement with 100 um wires,2026-12-21,ea7b2e8,placed (dropped),-89.9,-259.6,12.7,,,4211.3,70.1,24254
top-19,2026-12-21,ca714f8,placed,-3.1,-6.0,12.7,,,3729.6,69.9,21336
top-19,2026-12-21,ca714f8,clock tree,11.4,0.0,12.7,,,4228.3,70.2,25986
top-19 route attempt 1,2026-12-21,ca714f8,routed (extracted SS; dropped),-198.5,-2362.6,,0,0,4228.3,70.2,25986
top-19,2026-12-21,fc27653,routed,-50.3,-163.3,6.6,0,0,4228.3,70.2,25986
top-19,2026-12-21,1a81443,ECO round 1,-2.0,-2.0,6.6,0,0,,,
top-19,2026-12-21,1a81443,GDS and views (ECO round 2),10.2,0.0,6.6,0,0,,,
ECO trial 3 on top-19,2026-12-21,1a81443 with buffers beside slice output pins,ECO (trial),-26.7,,7.7,,0,,,
slice-14 (clean make signoff),2026-12-22,687700c,GDS and views; sign-off PASS,45.2,0.0,9.2,0,0,3093.5,,
top-20 (clean make signoff),2026-12-22,2f7b87e,placement stopped (DPL-0036),,,,,,,,
top-21 (clean make signoff; M7 over the slices),2026-12-22,4c05ac5,routed (extracted SS); stopped in ECO round 1,-76.2,,4.9,0,3,4299.2,70.2,26409
top-22 (clean make signoff),2026-12-22,687700c,routed (extracted SS),-55.9,,5.7,0,0,4276.0,70.2,26304
top-22 ECO round 1 (retry in the session),2026-12-22,cc2e2ea,ECO round 1 (4983 router markers; dropped),-14.8,,6.7,,4983,,,
slice-15 (clean make signoff; top-23),2026-12-22,6e8138d,GDS and views; sign-off PASS,,,,,,,,
top-23 (clean make signoff),2026-12-22,6e8138d,ECO round 2; lost in sign-off (machine shut down),3.1,,5.3,,,,,
top-24 (clean make signoff),2026-12-22,fb058b5,lost in placement (machine shut down),,,,,,,,
slice-16 (clean make signoff; top-25),2026-12-22,fb058b5,GDS and views; sign-off PASS,,,,,,,,
top-25 (clean make signoff),2026-12-22,fb058b5,routed (extracted SS),-19.2,,-0.4,,,,,
top-25 (clean make signoff),2026-12-22,fb058b5,ECO round 1; sign-off FAIL (reports lost),3.3,,10.9,,,,,
slice-17 (clean make signoff; top-26),2026-12-22,6e8138d,GDS and views; sign-off PASS,,,,,,,,
top-26 (clean make signoff),2026-12-22,6e8138d,routed (extracted SS),-31.6,,5.4,,,,,
top-26 (clean make signoff),2026-12-22,6e8138d,ECO round 1; sign-off OPEN (reports lost),3.1,,5.3,,,,,
slice-18,2026-12-22,6ebb541,GDS and views; sign-off PASS (clean make signoff with top-27),45.0,0.0,9.2,0,0,3093.5,55.8,22570
top-27,2026-12-22,6ebb541,routed (extracted SS; clean make signoff),-19.2,,-0.4,0,0,,,
top-27,2026-12-22,6ebb541,ECO round 1,3.3,0.0,10.9,,0,,,
top-27,2026-12-22,6ebb541,GDS and views (ECO round 2),3.3,0.0,10.9,0,0,4253.8,70.2,26134
slice-19,2026-12-22,b838abe,GDS and views; sign-off PASS (clean make signoff with top-28),45.0,0.0,9.2,0,0,3093.5,55.8,22570
top-28,2026-12-22,b449d3d,routed (extracted SS; clean make signoff from b838abe),-19.2,,-0.4,0,0,,,
top-28,2026-12-22,b449d3d,ECO round 1 (one clock slew buffer),3.4,0.0,10.9,,0,,,
top-28,2026-12-22,b449d3d,GDS and views (ECO round 2),3.4,0.0,10.9,0,0,4253.8,70.2,26134
slice-20,2026-12-23,1e6b00c,GDS and views; sign-off PASS (clean make signoff with top-29),45.2,0.0,9.2,0,0,3093.5,55.8,22570
top-29,2026-12-23,1e6b00c,routed (extracted SS; clean make signoff),-92.4,,11.4,0,0,,,
top-29,2026-12-23,1e6b00c,ECO round 1,-0.2,-0.2,11.4,,0,,,
top-29,2026-12-23,1e6b00c,GDS and views (ECO round 2); sign-off FAIL (setup SS),-7.8,-7.8,11.4,0,0,4276.1,70.2,26307
top-30,2026-12-23,e510727,ECO round 1 on top-29's routed database (setup margin 10 ps),-0.2,-0.2,11.4,,0,,,
top-30,2026-12-23,e510727,GDS and views (ECO round 2 on top-29's routed database); sign-off PASS once the slice run was added to its build,11.2,0.0,11.4,0,0,4276.1,70.2,26307
slice-21,2026-12-23,103e5cc,GDS and views; sign-off PASS (one-go clean make signoff with top-31),45.2,0.0,9.2,0,0,3093.5,55.8,22570
top-31,2026-12-23,103e5cc,routed (extracted SS; one-go clean make signoff),-92.4,,11.4,0,0,,,
top-31,2026-12-23,103e5cc,ECO round 1,-0.2,-0.2,11.4,,0,,,
top-31,2026-12-23,103e5cc,GDS and views (ECO round 2); sign-off PASS,10.5,0.0,11.4,0,0,4276.1,70.2,26307
slice-22,2026-12-23,d12373f,GDS and views; sign-off PASS (clean make signoff with top-32),,,,,,,,
top-32,2026-12-23,d12373f,placed,-33.2,,,,,,,21616
top-32,2026-12-23,d12373f,clock tree,13.4,,12.6,,,,,26134
top-32,2026-12-23,d12373f,routed (extracted SS),-12.9,,,,,,,
top-32,2026-12-23,d12373f,ECO round 1,7.5,,,,,,,
top-32,2026-12-23,d12373f,GDS and views (ECO round 2); sign-off FAIL (electrical: one slew pin at 0.32 ns),10.6,,10.3,,,,,
slice-23,2026-12-23,d12373f,GDS and views (comparison build; 8226 mirrored),45.2,0.0,9.2,,,3093.5,55.8,22570
slice-24,2026-12-23,d12373f,GDS and views (comparison build; 8225 mirrored),45.0,0.0,9.2,,,3093.5,55.8,22570
slice-25,2026-12-23,5994411,GDS and views; sign-off PASS (run A; equal to slice-26 at every stage),,,,,,,,
top-33,2026-12-23,5994411,placed (run A),-39.1,,12.7,,,,,
top-33,2026-12-23,5994411,clock tree (run A),10.6,,15.1,,,,,
top-33,2026-12-23,5994411,routed (extracted SS; 297 pins over 304 ps of slew; run A),-128.5,,9.3,,0,,,
top-33,2026-12-23,5994411,ECO round 1 (10 pins over 304 ps; run A),-65.2,-338.9,8.1,,0,,,
top-33,2026-12-23,5994411,ECO round 2 stopped by the out-of-memory killer after its route (run A),,,,,,,,
slice-26,2026-12-23,5994411,GDS and views (run B; equal to slice-25),,,,,,,,
top-34,2026-12-23,5994411,stopped in detailed routing after the route fix (run B; equal to top-33 through the clock stage),,,,,,,,
slice-27,2026-12-23,0051163,GDS and views; sign-off PASS (run C; equal to slice-25),26.8,0.0,8.5,,,,,
top-35,2026-12-23,0051163,placed (run C),-39.1,,12.7,,,,,21583
top-35,2026-12-23,0051163,clock tree (run C),10.6,,15.1,,,,,
top-35,2026-12-23,0051163,routed (extracted SS; first global route only; 309 pins over 304 ps; run C),-87.9,,3.9,,0,,,
top-35,2026-12-23,0051163,ECO round 1 (6 pins over 304 ps; run C),-18.2,-58.7,8.3,,0,,,
top-35,2026-12-23,0051163,GDS and views (ECO round 2; no pin over 304 ps; run C); sign-off PASS,1.3,0.0,8.3,0,0,4327.9,70.2,26812
slice-28,2026-12-23,0051163,GDS and views; sign-off PASS (run D; equal to slice-27),26.8,0.0,8.5,,,,,
top-36,2026-12-23,0051163,GDS and views (run D; final DEF and GDS equal to top-35); sign-off PASS on a second sign-off run (the first was stopped by the out-of-memory killer),1.3,,8.3,,0,,,
slice-29,2026-12-23,0051163,GDS and views; sign-off PASS (run E on a new machine; final DEF and GDS equal to slice-27),26.8,0.0,8.5,,,,,
top-37,2026-12-23,0051163,GDS and views (run E; final DEF and GDS equal to top-35); its --record sign-off stopped for a --release sign-off of the same layout; release sign-off PASS (30 checks),1.3,0.0,8.3,,0,,,
top-38 (trial: double spacing from top-37's clock-stage database),2026-12-23,b4cf398,routed (extracted SS; 290 nets at double spacing; 276 pins over 304 ps),5.3,0.0,24.1,,0,,,
top-39 (trial: ECO keeps the wires of Vt swaps from top-37's routed database),2026-12-23,b4cf398,ECO round 1 (its route lost 44.3 ps from the estimate; stopped in round 2),-32.7,-111.3,8.3,,0,,,
slice-30,2026-12-24,cd24ee1,GDS and views (run F; final DEF and GDS equal to slice-27); sign-off PASS (28 checks),26.8,0.0,8.5,,,,,
slice-31 (trial s1: clock-stage hold margin 25 ps from slice-27's scan database),2026-12-24,cd24ee1,clock stage stopped (RSZ-0060 after 4481 hold buffers),,,,,,,,
slice-32 (trial s2: hold repair at 15 ps on slice-27's routed database),2026-12-24,9850533,routed and extracted (139 hold buffers; FF hold from views),26.8,0.0,12.8,,0,,,
top-41 (trial t2: top-35's second ECO round again with the route-loss log),2026-12-24,9850533,ECO round 2 (final DEF equal to top-35),1.3,0.0,8.3,,0,,,
top-42 (trial t3: ECO from top-38's route; hold 15 ps; every long rerouted net double spaced),2026-12-24,9850533,ECO round 1 stopped in its route after 65 min,,,,,,,,
top-40,2026-12-24,cd24ee1,ECO round 1 (run F; route database equal to top-38 at +5.3 ps; route stage 2 h 22 min; round 1 lost 0.6 ps in its route; 7 pins over 304 ps); round 2 and sign-off stopped by the end of the session,40.1,,5.6,,0,,,
top-43 (trial t4: ECO from top-38's route; hold 15 ps; setup margin 20 ps; new nets estimated; long critical rerouted nets double spaced),2026-12-24,89f25c0,"ECO round 1 (lost 12.5 ps in its route; 15 pins over 304 ps); round 2 (35 cells, +29.8 ps on the estimate) stopped in its route by the end of the session",11.3,0.0,15.0,,0,,,
slice-33,2026-12-24,d22385f,GDS and views (run G; routed hold repair 139 buffers); sign-off PASS (28 checks); release sign-off PASS (29 checks),26.8,0.0,12.8,,,3102.5,,
slice-34,2026-12-24,d22385f,GDS and views (run H; final DEF and GDS equal to slice-33); sign-off PASS (28 checks),26.8,0.0,12.8,,,3102.5,,
top-44,2026-12-24,d22385f,placed (run G),-53.0,,12.7,,,,,
top-44,2026-12-24,d22385f,clock tree (run G),-2.7,,15.0,,,,,
top-44,2026-12-24,d22385f,routed (extracted SS; 326 nets at double spacing; route stage 2 h 30 min; run G),-14.4,-339.7,28.4,,0,,,
top-44,2026-12-24,d22385f,ECO round 1 (run G; -12.2 ps before it; +38.9 ps on its estimate; lost 3.3 ps in its route; 443 cells; 688 nets routed again; 13 at double spacing; 11 pins over 304 ps),35.7,0.0,12.3,,0,,,
top-44,2026-12-24,d22385f,ECO round 2 route (run G; 36 cells; 62 nets routed again; +35.7 ps on its estimate; lost 0.1 ps in its route; 1 pin over 304 ps); its first electrical pass was still in remove_fillers after 1 h 21 min in the session of the route and was stopped,35.5,,,,0,,,
top-45,2026-12-24,d22385f,"routed (run H; placed, clock-stage and routed databases equal to top-44)",-14.4,-339.7,28.4,,0,,,
top-45,2026-12-24,d22385f,ECO round 1 (run H; eco1 DEF equal to top-44),35.7,0.0,12.3,,0,,,
top-45,2026-12-24,d22385f,ECO round 2 route (run H; DEF after the route equal to top-44); electrical pass stopped as in top-44,35.5,,,,0,,,
top-46 (trial p1: top-44's second ECO round after its route; first electrical pass in a fresh session; 3 threads),2026-12-24,6bb8303,electrical pass: 2 cells and 3 nets to route again 2 min 15 s after its start; stopped in its route,35.5,,,,,,,
top-44 (trial f44: flat timing of the second ECO round after its route; before the electrical pass),2026-12-24,d22385f,flat timing both modes SS and FF: every item passed; func SS setup +23.9 ps; func FF hold +12.3 ps; insertion 543.5 ps; skew 72.3 ps,23.9,0.0,12.3,,,,,
top-44,2026-12-24,6bb8303,ECO round 1 (run G restarted on 6bb8303; eco1 DEF 039c8333e14033cd and netlist equal to the d22385f run's and to top-45),35.7,0.0,12.3,,0,,,
top-45,2026-12-24,6bb8303,ECO round 1 (run H restarted on 6bb8303; equal to top-44),35.7,0.0,12.3,,0,,,
top-44,2026-12-25,6bb8303,ECO round 2 (run G; DEF after its route 5ed2b4eb4cfc3255 equal to the d22385f run's and to top-45; 1 pin over 304 ps); electrical pass 1 in a fresh session reached its route within 3 min and was in it at the end of the working session,35.5,,,,0,,,
top-45,2026-12-25,6bb8303,ECO round 2 (run H; equal to top-44); electrical pass 1 in its route at the end of the working session as in top-44,35.5,,,,0,,,
slice-35,2026-12-25,eee604a,GDS and views (run I on a new machine; final DEF and GDS equal to slice-33); first --record sign-off failed in bench; coverage; mutants and gatesim on the top bench's saturation step before its hold was mended,26.8,0.0,12.8,,,3102.5,,
top-47,2026-12-25,eee604a,placed (run I; repaired RTL of 93a3e22; worst path u_weight.wt_revert to u_station7.outward_far[6]),-111.3,-522.1,12.7,,,3878.8,69.9,22045
top-47,2026-12-25,eee604a,clock tree (run I),8.5,0.0,-3.8,,,4397.6,70.3,26666
top-48 (trial p47: top-47's floorplan; drivers of the station first stages moved back to their units after global placement),2026-12-25,95012fa,placed (worse; trial dropped),-392.9,-1509.1,12.7,,,3889.4,70.0,22083
top-47,2026-12-25,95012fa,routed (run I; extracted SS; 273 nets at double spacing; route stage 1 h 21 min; worst u_station2.slice_cfg_disagree[1] to u_slice2/cfg_disagree[1]),-78.4,-82.4,25.9,,0,,,
top-47,2026-12-25,95012fa,ECO round 1 (run I; -78.4 ps before it; +23.1 ps on its estimate; 365 cells; 569 nets routed again; 11 at double spacing; 12 pins over 304 ps; 1 register clock pin over 54 ps; worst hold out_ready to u_output.last_moved at FF),27.4,0.0,5.8,,0,,,
top-47,2026-12-25,95012fa,ECO round 2 route (run I; 21 cells; 36 nets routed again; +23.3 ps on its estimate; largest route loss 7.6 ps at u_weight.count_value[4]; 1 pin over 304 ps left for the electrical pass; 12:06 to 12:55),,,,,0,,,
top-47,2026-12-25,95012fa,ECO round 2 with electrical pass 1 (run I; 4 cells; 7 nets; no slew pin left; one register clock pin at 87.5 ps after the round's clock buffer: u_input.station_data[106]/CLK); final DEF 65d51ceed52a3993; GDS 29b4bc888aa5f977; views written; top --record sign-off running at the end of the working session,27.5,0.0,12.3,,0,49761.7,97.4,1587048
top-47,2026-12-25,4017d2b,ECO again from the routed database with the clock buffer at the far pins of 646b22b (run I; round 1 as before; round 2 buffers 1 of 7 loads of clknet_leaf_32_clock_tap_west_north_free_net at (23.9 258.5); electrical pass 1 with 4 cells and 7 nets; no pin over a limit; no register clock pin over 54 ps; hold miss at FF on u_input.station_data[106] whose split clock net the round had timed on its stale extraction); final DEF 00641bc2d6b66a8f; GDS df30afd7fd13e358; --record sign-off failed in slack alone (hold FF -2.2 ps in both modes),27.5,0.0,-2.2,,0,49761.7,97.4,1587050
top-47,2026-12-25,4e982e8,ECO round 1 again with the changed nets on their estimate (clone J from run I's routed database; 364 cells; 565 nets routed again; 17 at double spacing; 191 nets timed on their estimate in place of their extraction; 10 pins over 304 ps left; no register clock pin over 54 ps),27.4,0.0,5.8,,0,,,
top-47,2026-12-25,4e982e8,ECO round 2 with electrical pass 1 (clone J; 19 cells and 32 nets; no clock slew buffer needed; hold +12.7 ps after its route; pass 1 with 4 cells and 7 nets; no pin over a limit; no register clock pin over 54 ps),27.5,0.0,12.7,,0,49761.7,97.4,1587059
top-47,2026-12-25,4e982e8,GDS and views (clone J; final DEF ea5cb9fe4987af8e; GDS 4597d3acb1739cd9; routed timing of the views stage with the input drivers; hold at FF),25.4,0.0,12.7,,0,49761.7,97.4,1587059
top-47,2026-12-25,4e982e8,signed off (clone J; top --record SIGNOFF PASS with 29 checks; own scripts 4 of 4 passed),25.4,0.0,12.7,,0,49761.7,97.4,1587059
top-49,2026-12-25,aefd610,ECO round 1 with the port budget repair (clone K from run I's routed database; 3 chains with their registers moved beside their slice pins: u_slice2/cfg_disagree[1] at 822.8 ps; u_slice1/st_sel[5] at 692.2 ps; u_slice5/st_sel[3] at 543.2 ps; 367 cells; 576 nets routed again; no slice input over its budget after the route; 28 register clock pins over 54 ps; worst hold u_station5.outward_far[3] to u_station5.slice_st_sel[3]),25.7,0.0,-27.1,,0,,,
top-49,2026-12-26,5d57266,ECO round 2 with electrical passes 1 and 2 (clone K; 3 clock slew buffers; hold -4.3 ps after round 2 repaired in pass 1; no pin over a limit; 9 register clock pins over 54 ps with u_station1.slice_st_sel[5] at 262.2 ps and u_station2.slice_cfg_disagree[1] at 220.1 ps); final DEF 5d150840c1e60397; GDS 5c6d236e710d5073; views written,27.1,0.0,12.7,,0,49761.7,97.4,1586947
top-49,2026-12-26,5d57266,GDS and views (clone K; routed timing of the views stage; hold at FF),22.2,0.0,12.7,,0,49761.7,97.4,1586947
top-49,2026-12-26,5d57266,sign-off without --record (clone K; SIGNOFF FAIL in clocks alone: 254.27 ps of clock slew at TT at u_station1.slice_st_sel[5] with 4 of 5970 register clock pins over 60 ps; 29 checks passed); own scripts 3 of 4 (flat timing held every slice port budget and failed clk insertion 649.3 ps and skew 173.2 ps at u_station5.slice_st_sel[3]),22.2,0.0,12.7,,0,49761.7,97.4,1586947
top-50,2026-12-26,91d703e,ECO round 1 with the chains spread along their way (clone L from run I's routed database; 3 chains of 4 cells placed again over 159.5 to 210.2 um; 364 cells; 564 nets routed again; no slice input over its budget; no register clock pin over 54 ps; 8 pins over 304 ps left for round 2; round 2 not finished),27.4,0.0,5.8,,0,,,
top-50,2026-12-26,91d703e,ECO round 2 route (clone L; 14 cells; 24 nets routed again; no slice input over its budget; 1 pin over 304 ps left for electrical pass 1; the stop ended the pass),27.5,0.0,12.7,,0,,,
top-50,2026-12-26,91d703e,ECO round 2 with electrical pass 1 (clone L; 4 cells; 7 nets; no pin over a limit; no register clock pin over 54 ps; no slice input over its budget with the worst u_slice4/scan_in[1] at 599.7 ps against 650 ps); final DEF abf248c5e0dfc518; GDS d9d509181b6691c7,27.5,0.0,12.7,,0,49761.7,97.4,1587103
top-50,2026-12-26,91d703e,GDS and views (clone L; routed timing of the views stage; hold at FF),25.4,0.0,12.7,,0,49761.7,97.4,1587103
top-50,2026-12-26,91d703e,signed off (clone L; slice and top --record SIGNOFF PASS with 28 and 29 checks; own scripts 4 of 4 passed; flat timing held every slice port budget with st_sel at 279.6 ps against 500 ps at SS; make handoff with MANIFEST.tsv 198a914a536b74c2 and 510 view check items passed; --release SIGNOFF PASS with 29 and 30 checks),25.4,0.0,12.7,,0,49761.7,97.4,1587103
