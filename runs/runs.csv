run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,commit,date
first_synthesis,synthesis,,,,,,25182,rtl 30333ea,2026-12-20
first_placement,detailed placement,-238.1,-145760,-5.3,,,27690,rtl 30333ea,2026-12-20
placement_checked,detailed placement,-236.5,-146333,-5.1,,,27690,rtl 30333ea,2026-12-20
placement_second_rtl,detailed placement,-132.9,-17004,-12.8,,,27683,intermediate rtl,2026-12-20
placement_third_rtl,detailed placement,-49.8,-2045,-11.6,,,27638,intermediate rtl,2026-12-20
placement_fourth_rtl,detailed placement,-35.0,-833,-12.1,,,27538,rtl 5a29f72,2026-12-20
te48,detailed placement,-33.0,-682,-11.8,,,27107,a03f273,2026-12-20
clock_tree_trial,clock tree before repair,-191.9,-47409,-180.7,,,28641,uncommitted,2026-12-20
global_route_trial,global route without repair,-272.1,-200171,-205.5,0,,28641,uncommitted,2026-12-20
detailed_route_trial,detailed route stopped in its first pass,,,,0,,28641,uncommitted,2026-12-20
full_pass,detailed placement,-71.7,-3300,-12.3,,,27095,2bda195,2026-12-20
full_pass,clock tree and hold repair,-222.2,-64663,3.7,,,,ae29fff,2026-12-20
full_pass,global route,-276.8,-136844,-28.3,0,,,ae29fff,2026-12-20
full_pass,detailed route,,,,0,0,,ae29fff,2026-12-20
full_pass,sign-off by groups on the routed database,-313.2,-158700,-36.1,0,0,15015,ae29fff,2026-12-20
second_pass,clock tree and hold repair,-179.7,-9045,-18.1,,,,906500d,2026-12-20
second_pass,global route,-240.2,,-41.2,0,,,906500d,2026-12-20
second_pass,detailed route,,,,0,0,,906500d,2026-12-20
second_pass,whole sign-off run on the routed database,-269.6,-82000,-41.0,0,0,16490,3ded17e,2026-12-20
second_pass,whole sign-off run again after the pending rows (OPEN),-269.6,-82000,-41.0,0,0,16490,e7b1229,2026-12-20
third_pass,after the tree and repair (placement parasitics),-10.5,-25,-35.8,,,,40f2244,2026-12-21
third_pass,global route before repair,-163.2,-89334,-34.5,0,,,40f2244,2026-12-21
third_pass,global route after setup repair,-51.1,-1465,-34.5,0,,,40f2244,2026-12-21
third_pass,global route at the end of the stage (setup and hold repaired),-61.0,-1531,7.8,0,,,40f2244,2026-12-21
third_pass,detailed route (0 violations; 4 h 31 min at 12 threads),,,,,0,,787a6fe,2026-12-21
third_pass,final database (sign-off slack --only; ECO not run),-122.3,-9917,-5.6,,,,787a6fe,2026-12-21
fourth_pass,after the tree and repair (placement parasitics),-35.8,-150,-38.2,,,,4bcb0f0,2026-12-21
fourth_pass,global route before repair,-91.6,-9996,,0,,,4bcb0f0,2026-12-21
fourth_pass,global route at the end of the stage (setup and hold repaired),-58.8,-310,-8.6,0,,,4bcb0f0,2026-12-21
fourth_pass,trial at global route: M2 0.6 M3 0.5 M4 0.3 of the tracks taken (before repair),-219.0,-56673,,0,,,4bcb0f0,2026-12-21
fourth_pass,trial at global route: stage-gate subtrees without spacing rules (after setup repair),-49.8,-155,,0,,,4bcb0f0,2026-12-21
fifth_pass,after the tree and repair (placement parasitics),-51.1,-233,-41.7,,,,a5762d9,2026-12-21
fifth_pass,global route before setup repair,-164.3,-8786,,0,,,a5762d9,2026-12-21
fifth_pass,global route at the end of the stage (setup and hold repaired),-103.0,-2017,-8.3,0,,,a5762d9,2026-12-21
fifth_pass,detailed route (0 violations; 1 h 49 min at 12 threads),,,,,0,,a5762d9,2026-12-21
fifth_pass,final database (sign-off slack --only; ECO stopped in its setup repair at -42.6 ps),-115.4,-11361,-27.3,,0,,a5762d9,2026-12-21
eco_fifth_pass,routed ECO repair before its detailed route (extracted and placement-estimated parasitics),-36.5,-656,10.0,,,,7e1c552,2026-12-22
eco_fifth_pass,routed ECO detailed route (stopped at 30% of its first pass: 1674374 violations; 45.0 GB),,,,,1674374,,7e1c552,2026-12-22
bank_address_trial,after the tree and repair (placement parasitics; NUM_CORES=4),-10.3,-19,-42.2,,,,a5762d9 with the bank address change,2026-12-22
bank_address_trial,global route before setup repair,-106.6,-7889,,0,,,a5762d9 with the bank address change,2026-12-22
bank_address_trial,global route after setup repair (stage stopped in hold repair),-40.0,-1257,,0,,,a5762d9 with the bank address change,2026-12-22
sixth_pass,after the tree and repair (placement parasitics; synthesis to the tree at NUM_CORES=8),-10.3,-19,-42.2,,,,f5c921d,2026-12-22
sixth_pass,final database (make signoff; 0 router violations; route 47 min at 12 threads),-71.6,-4179,-30.4,,0,15715,6c656d5,2026-12-22
eco_sixth_pass,routed ECO (make signoff FINAL_VARIANT=eco; 0 router violations; ECO route 51 min at 12 threads),-35.4,-925,-2.5,,0,15834,9fc475c,2026-12-22
eco2_sixth_pass,routed ECO second round (make signoff FINAL_VARIANT=eco2; 0 router violations; ECO route 45 min at 12 threads),1.3,0,7.3,,0,16009,d02cfd8,2026-12-23
eco3_sixth_pass,routed ECO third round (make signoff: SIGNOFF PASS; 0 router violations; ECO route 55 min at 12 threads),4.9,0,8.1,,0,16009,3a8a427,2026-12-23
clean_checkout,routed ECO third round from a clean clone (SIGNOFF PASS with 30 passed; sign-off part finished at 5082faa; every stage's result equal to eco3_sixth_pass's; 0 router violations),4.9,0,8.1,,0,16009,dafd283,2026-12-23
seventh_pass,after the tree and repair (placement parasitics),-35.9,-603,-26.0,,,,67b5246,2026-12-24
seventh_pass,global route at the end of the stage (setup and hold repaired),-134.4,-6901,-8.3,0,,,67b5246,2026-12-24
seventh_pass,detailed route (0 violations; 57 min at 12 threads; peak 44.9 GB),,,,,0,,67b5246,2026-12-24
seventh_pass,final database (the routed ECO's figures before its repair; extracted),-182.4,-43978,-26.0,,0,,67b5246,2026-12-24
seventh_pass,routed ECO first round: repair on its estimates (route stopped at its start),-17.8,-122,10.0,,,,67b5246,2026-12-24
eco_seventh_pass,routed ECO first round after its route (extracted; 63 min at 12 threads; peak 42.4 GB),-75.2,-2613,1.6,,0,,67b5246,2026-12-24
eco2_seventh_pass,routed ECO second round: repair on its estimates,10.9,0,15.0,,,,85728a2,2026-12-24
eco2_seventh_pass,routed ECO second round after its route (extracted; 55 min at 12 threads; peak 42.7 GB),-50.5,-978,8.4,,0,,85728a2,2026-12-24
eco2_seventh_pass,sign-off (SIGNOFF FAIL: slack clocks electrical rebuilt; quarter-load power 40.61%),-50.5,-978,8.4,,0,16993.8,bcecd03,2026-12-24
eighth_pass,clock tree (useful skew 4 moves; placement parasitics),-24.4,-24,-57.8,,,,1492e15,2026-12-24
eighth_pass,global route after its repair,-77.8,-3423,-48.6,,,,1492e15,2026-12-24
eighth_pass,final database (extracted; route 68 min at 12 threads; peak 43.9 GB),-82.5,-5643,-56.2,,0,,1492e15,2026-12-24
eighth_pass,routed ECO first round: repair on its estimates (36 min; route not run),0.1,0,10.0,,,,1492e15,2026-12-24
eco_eighth_pass,routed ECO first round after its route (route 65 min at 12 threads; peak 43.2 GB),-127.9,-15729,-21.4,,0,,1492e15,2026-12-25
eco2_eighth_pass,routed ECO second round: repair on its estimates (38 min),20.1,0,15.0,,,,1492e15,2026-12-25
eco2_eighth_pass,routed ECO second round after its route (route 77 min at 12 threads; peak 43.4 GB),-36.8,-529,5.5,,0,,1492e15,2026-12-25
eco2_eighth_pass,sign-off (SIGNOFF FAIL: slack clocks electrical rebuilt; quarter-load power 39.90%),-36.8,-529,5.5,,0,17068.3,d0f8610,2026-12-25
fanout_trial,placement (set_max_fanout 32 in the flow constraints; not on main),-104.3,-18653,-12.0,,,28554.7,4389c52,2026-12-25
ninth_pass,detailed placement (first start at 1d27e0b; stopped after placement),-107.5,-18488,-7.7,,,,1d27e0b,2026-12-25
ninth_pass,detailed placement,-93.4,-4335,-6.5,,,,81166a1,2026-12-25
ninth_pass,clock tree after repair (hold at FF),-31.2,-224,-67.6,,,,81166a1,2026-12-25
ninth_pass,global route after repair (hold at FF),-103.5,-5626,-45.1,0,,,81166a1,2026-12-25
ninth_pass,final database (route 59 min at 12 threads; peak 43.9 GB),-150.1,-9414,-52.4,,0,,81166a1,2026-12-25
eco_ninth_pass,routed ECO first round: repair on its estimates (28 min),-76.5,-3529,10.0,,,,81166a1,2026-12-25
eco_ninth_pass,routed ECO first round after its route (route 55 min at 12 threads; peak 42.5 GB),-102.8,-5474,-5.4,,0,,81166a1,2026-12-25
tenth_pass,detailed placement,-109.1,-8166,-11.6,,,,0b66490,2026-12-25
tenth_pass,clock tree after repair (useful skew 7 of 13 moved; hold at FF),-60.9,-927,-32.0,,,,0b66490,2026-12-25
tenth_pass,global route after repair (hold at FF),-63.5,-1351,0.4,0,,,0b66490,2026-12-25
tenth_pass,final database (route 64 min at 12 threads; peak 45.4 GB),-89.1,-6525,-9.2,,0,,0b66490,2026-12-25
eco2_tenth_pass,routed ECO on the final database: repair on its estimates (39 min),-16.2,-38,15.0,,,,f2511e2,2026-12-26
eco2_tenth_pass,routed ECO after its route (route 68 min at 12 threads; peak 43.1 GB),-67.2,-1501,-7.9,,0,,f2511e2,2026-12-26
