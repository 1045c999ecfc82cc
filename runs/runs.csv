run,date,level,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,area_um2,cells,commit
cpe_chain_r1,2026-12-25,cpe_chain,detailed placement,-73.2,-2616.6,-9.5,,,9037.5,63984,
cpe_chain_r2,2026-12-25,cpe_chain,detailed placement,-3.2,-4.7,-5.7,,,9040.2,63994,
cpe_chain_r3,2026-12-25,cpe_chain,detailed placement,0.8,0.0,-9.5,,,9041.2,63998,
cpe_top_r0,2026-12-25,cpe_top,global placement,-871.8,-79599.0,-6.5,,,4634.3,36642,
cpe_top_r1,2026-12-25,cpe_top,detailed placement,-296.6,-951.4,-7.1,,,4484.7,34986,
cpe_chain_r4,2026-12-25,cpe_chain,detailed placement,1.0,0.0,-10.3,,,9040.0,64056,
cpe_top_r2,2026-12-25,cpe_top,detailed placement,3.3,0.0,-4.6,,,4512.3,35237,
cpe_chain_cts_1,2026-12-25,cpe_chain,clock tree,-20.7,-50.6,-5.6,,,10130.9,76185,
cpe_chain_grt_1,2026-12-25,cpe_chain,global route,-34.9,-321.6,11.9,0,,10198.1,76885,
cpe_chain_route_1,2026-12-25,cpe_chain,detailed route,2.9,0.0,-34.1,0,4,,,
cpe_chain_final_1,2026-12-25,cpe_chain,final (sign-off),2.2,0.0,6.8,0,0,,,
cpe_chain_cts_3,2026-12-25,cpe_chain,clock tree,-10.1,-22.3,,,,,,
cpe_chain_route_2,2026-12-25,cpe_chain,detailed route,-2.8,,-28.9,0,4,,,
cpe_chain_final_2,2026-12-25,cpe_chain,final (sign-off),-7.3,-10.8,7.7,0,0,9958.2,,7d567dc
cpe_chain_final_3,2026-12-25,cpe_chain,final (SIGNOFF PASS),6.5,0.0,6.4,0,0,9958.9,73510,b55a789
cpe_chain_final_4,2026-12-25,cpe_chain,final (SIGNOFF PASS),9.2,0.0,4.3,0,0,9963.0,73567,2c14543
cpe_top_final_1,2026-12-25,cpe_top,final (sign-off FAIL),-66.3,,4.1,0,0,4728.7,,7746770
cpe_top_final_3,2026-12-25,cpe_top,final (--only timing,layout),-9.4,,7.7,0,0,4740.3,,5da1352
cpe_top_final_5,2026-12-26,cpe_top,final (whole sign-off FAIL on setup only),-7.9,-22.5,6.9,0,0,4406.0,34105,774a18e
cpe_top_final_6,2026-12-26,cpe_top,final (--only slack electrical clocks),-2.3,-2.3,17.3,0,,,,367b175
cpe_top_final_7,2026-12-26,cpe_top,final (SIGNOFF PASS),4.0,0.0,17.3,0,0,4562.4,36241,dc43944
clean_build_1,2026-12-26,cpe_top,top ECO second round (make signoff stopped in the VT step),-69.7,,,,,,,f0e6e1a
cpe_chain_final_5,2026-12-26,cpe_chain,final (SIGNOFF PASS),6.3,0.0,4.5,0,0,10128.2,75055,3d05834
cpe_top_final_8,2026-12-26,cpe_top,ECO first round extracted (stopped),-1964.0,,-832.5,0,0,,,c67772e
cpe_top_final_9,2026-12-26,cpe_top,final (SIGNOFF FAIL: drc slack clocks electrical),-6.8,,11.3,1,52,4592.8,36736,32eab54
cpe_top_final_10,2026-12-26,cpe_top,final (flow report only; no sign-off run),-40.8,-43.0,,0,,,,df34e87
cpe_top_final_11,2026-12-26,cpe_top,final (partial sign-off: slack FAIL; drc and mutants not run),-3.9,,15.0,0,,,,5de1d39
cpe_top_final_12,2026-12-26,cpe_top,final (SIGNOFF PASS),6.5,0.0,11.0,0,0,4585.6,36632,3bc6cd8
clean_build_2,2026-12-26,both,make signoff (both SIGNOFF PASS in the clone; flat checks fail),6.5,,11.0,,,4585.6,36632,3bc6cd8
cpe_chain_final_6,2026-12-26,cpe_chain,final (SIGNOFF FAIL: electrical),5.8,0.0,4.3,0,0,10065,,4b16416
cpe_chain_final_7,2026-12-26,cpe_chain,final (SIGNOFF PASS),6.5,0.0,4.7,0,0,10065.6,74461,bc459ab
cpe_top_final_13,2026-12-26,cpe_top,final (SIGNOFF PASS; flat checks pass),4.6,0.0,7.7,0,0,4600.4,36704,19a6c98
clean_build_3_chain,2026-12-27,cpe_chain,final (SIGNOFF FAIL: slack),3.4,0.0,-0.4,0,0,10048,74277,9edc77d
clean_build_3_top,2026-12-27,cpe_top,final (SIGNOFF FAIL: levels),12.7,0.0,12.8,0,0,,36573,9edc77d
clean_build_4_chain,2026-12-27,cpe_chain,final (SIGNOFF PASS),2.4,0.0,2.8,0,0,10211.2,76515,169c933
clean_build_4_top,2026-12-27,cpe_top,final (SIGNOFF FAIL: slack; levels and power void),-0.6,-0.6,12.6,0,0,,36432,169c933
clean_build_5_chain,2026-12-27,cpe_chain,final (SIGNOFF PASS),3.2,0.0,2.8,0,0,10220.9,76648,5c41e6a
clean_build_5_top,2026-12-27,cpe_top,final (SIGNOFF FAIL: slack),-2.8,-2.8,13.0,0,0,,39566,5c41e6a
clean_build_5_top_vt_restart,2026-12-27,cpe_top,final (SIGNOFF PASS),3.4,0.0,13.0,0,0,,39566,6bb395d
clean_build_6_chain,2026-12-27,cpe_chain,final (SIGNOFF PASS),8.2,0.0,9.2,0,0,10228.9,76687,8962066
clean_build_6_top,2026-12-27,cpe_top,final (SIGNOFF FAIL: slack),-24.6,-24.6,17.7,0,0,4785.2,39328,8962066
clean_build_7_chain,2026-12-27,cpe_chain,final (SIGNOFF PASS),8.2,0.0,9.2,0,0,10228.9,76687,d046b84
clean_build_7_top,2026-12-27,cpe_top,final (SIGNOFF PASS),5.6,0.0,17.7,0,0,4785.2,39328,d046b84
release_1_0_rebuild_top,2026-12-28,cpe_top,final (SIGNOFF PASS),5.6,0.0,17.7,0,0,,,57421c1
partition_eco_margins_1,2026-12-28,cpe_chain,final (SIGNOFF PASS),0.6,0.0,3.4,0,0,10058.1,74345,766be14
budget_top_1,2026-12-28,cpe_top,final (not closed),-24.5,,-322.7,,,,,025d35d
clean_build_8_chain,2026-12-29,cpe_chain,final (SIGNOFF PASS),1.9,0.0,6.3,0,0,9960.2,,d073346
clean_build_8_top,2026-12-29,cpe_top,final (SIGNOFF FAIL: slack),-12.8,-47.6,21.3,0,0,4794.0,,d073346
clean_build_9_chain,2026-12-29,cpe_chain,final (SIGNOFF PASS),1.9,0.0,6.3,0,0,9960.2,,e7cd937
clean_build_9_top,2026-12-29,cpe_top,final (SIGNOFF FAIL: slack),-2.9,-14.3,21.3,0,0,4794.0,,e7cd937
top_skew_1,2026-12-29,cpe_top,skew step on clean_build_9 (flow STA),3.2,0.0,20.3,,0,,,91aaef5
clean_build_10_chain,2026-12-29,cpe_chain,final (SIGNOFF PASS),1.9,0.0,6.3,0,0,9960.2,,91aaef5
clean_build_10_top,2026-12-29,cpe_top,final (SIGNOFF PASS),3.2,0.0,20.7,0,0,4794.7,,91aaef5
budget_step_1a,2026-12-29,cpe_top,budget step on clean_build_10's top (stopped in repair_timing: RSZ-0074),-84.0,,20.3,,,,,44c2943
budget_step_1b,2026-12-30,cpe_top,budget step on clean_build_10's top (stopped in repair_timing: RSZ-0074),-134.3,,20.3,,,,,f09f2c2
budget_step_1c,2026-12-30,cpe_top,budget step edit session on clean_build_10's top (crashed: signal 11),-134.3,,20.3,,,,,ac8f77b
budget_step_1d,2026-12-30,cpe_top,budget step edit session on clean_build_10's top (crashed: signal 11),-134.3,,20.3,,,,,2d60133
budget_reading_1,2026-12-30,cpe_top,share reading of clean_build_10's final top (flow STA),3.2,,20.3,,,,,b187bce
budget_direct_1,2026-12-30,cpe_top,direct budget edits on clean_build_10's top in scratch (routed; flow STA after extraction),3.1,,20.1,,0,,,0bc2495
budget_step_2a,2026-12-30,cpe_top,budget step in one pass on clean_build_10's skew-step database in scratch (routed; read by hand after a script error; uncommitted script),,,,,0,,,1b615e8
budget_step_2b,2026-12-30,cpe_top,budget step structure pass routed; clock pass stopped in its edits (cell name taken) in scratch (uncommitted script),3.1,,20.1,,0,,,1b615e8
budget_step_2c,2026-12-30,cpe_top,budget step clock pass (pads off two leaves) in scratch (routed; uncommitted script),,,,,0,,,1b615e8
budget_step_2d,2026-12-30,cpe_top,budget step clock pass (pads off two leaves; six launching registers SL) in scratch (routed; the script of 6541d35),,,,,0,,,1b615e8
clean_build_12_chain,2026-12-30,cpe_chain,final (SIGNOFF PASS; not rebuilt: clean_build_10's layout),1.9,0.0,6.3,0,0,9960.2,,6541d35
clean_build_12_top,2026-12-30,cpe_top,final (SIGNOFF PASS; make rebudget fails: rx_ 0.2 ps over),3.1,0.0,18.9,0,0,4796.9,,6541d35
clean_build_11_chain,2026-12-30,cpe_chain,final from an empty build folder (SIGNOFF PASS),1.9,0.0,6.3,0,0,9960.2,,6541d35
clean_build_11_top,2026-12-30,cpe_top,final from an empty build folder (SIGNOFF PASS; make rebudget fails: rx_ 0.2 ps over),3.1,0.0,18.9,0,0,4796.9,,6541d35
rx_frame_1,2026-12-30,cpe_top,reading of clean_build_11's top in the flat frame for inputs from ports (rx_ 722.8 ps against flat 723.2),,,,,,,,6541d35
budget_step_3a,2026-12-30,cpe_top,budget step both passes with the rx_ rule in scratch (routed; flow reading rx_ 708.5 ps of 723; every group inside its margins),,,,,0,,,6541d35
clean_build_13_chain,2026-12-30,cpe_chain,final from an empty build folder (SIGNOFF PASS),1.9,0.0,6.3,0,0,9960.2,,c5dcf33
clean_build_13_top,2026-12-30,cpe_top,final from an empty build folder (SIGNOFF PASS; every project check passes; make rebudget within every budget),3.1,0.0,18.8,0,0,4794.7,,c5dcf33
clean_build_14_chain,2026-12-31,cpe_chain,final from an empty build folder (SIGNOFF PASS),1.9,0.0,6.3,0,0,9960.2,,b8c160e
clean_build_14_top,2026-12-31,cpe_top,ECO rounds (stopped in the VT step; no verdict),-23.8,,21.3,,,,,b8c160e
