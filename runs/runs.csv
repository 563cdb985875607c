run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,record
first_synthesis,synthesis,,,,,,1007227,84869,3738c7f,first_synthesis.rst
lane_count,synthesis,,,,,,,36863,ce15871,lane_count.rst
sram_output_limit,global placement (stopped),,,,,,,,3738c7f,sram_output_limit.rst
first_placement,global placement,-0.569,-19.07,0.097,0.0985,,798904,46131,3738c7f,first_placement.rst
divider_clock_net,global placement,-0.825,,0.102,,,798013,46078,3738c7f,divider_clock_net.rst
scan_checks_in_func,global placement,-0.569,-19.07,,,,,,3738c7f,scan_checks_in_func.rst
check_faults,global placement (deliberate faults),,,,,,,,3738c7f,check_faults.rst
spare_reach,global placement,-1.274,-28.23,0.099,0.0994,,798742,46118,3738c7f,spare_reach.rst
placement_repair,placement with timing repair,-0.064,-0.74,0.101,,,800673,46248,3738c7f,placement_repair.rst
flow_rehearsal,global placement,-1.270,-10.63,,,,,,d66dc34+,flow_rehearsal.rst
rebuffer_chains,placement with timing repair,-0.474,-1.56,,,,,,d66dc34+,rebuffer_chains.rst
rebuffer_chains_removed,placement with timing repair,0.006,0.00,,,,,,d66dc34+,rebuffer_chains.rst
ci_rehearsal,placement with timing repair,0.006,0.00,,0.193,,,45061,3827384,ci_rehearsal.rst
placement_1b18279,placement with timing repair,-0.028,-0.05,,0.194,,,45147,1b18279,placement_1b18279.rst
mutants_1b18279,RTL (mutants),,,,,,,,1b18279,mutants_1b18279.rst
fourstate_check,synthesis (four-state check),,,,,,,,3738c7f,fourstate_check.rst
first_cts_trial,global route (stock trial; timing after the tree),-0.161,-0.2,-4.917,0,,,,1b18279,first_cts_trial.rst
first_cts_laser,clock tree (stopped),-2.120,,-3.467,,,,,8c7f2eb+,first_full_pass.rst
first_grt_scan_enable,global route (stopped; overflow),,,,1395,,,,8c7f2eb+,first_full_pass.rst
first_full_pass_grt,global route,-0.636,-32.9,,0,,,,8c7f2eb+,first_full_pass.rst
first_full_pass,sign-off (SIGNOFF FAIL),-3.083,,-0.218,0,13,974086,53645,8c7f2eb+,first_full_pass.rst
first_eco,closure stage (stopped in detailed route),-0.13,,0.08,,231,,,573da7b,first_full_pass.rst
eco_routing_trial,closure stage routing (first pass database),,,,140,0,,,8534d2e,eco_routing.rst
second_full_pass_grt,global route,-1.070,-28.8,-0.016,0,,,53757,0a2d3b2,second_full_pass.rst
second_full_pass_route,detailed route (flow report),-1.993,-38.35,0.069,0,0,975844,53654,0a2d3b2,second_full_pass.rst
second_full_pass,sign-off (SIGNOFF FAIL),-8.932,,-0.407,0,1,981491,54082,f62d028,second_full_pass.rst
third_pass_first_attempt_grt,global route (stopped in detailed route),-5.440,-170.02,0.163,0,,,,7eb8c49,third_full_pass.rst
third_full_pass_grt,global route,-0.583,-7.43,-0.666,0,,,,2f54f6f,third_full_pass.rst
third_full_pass_route,detailed route (flow report),-0.657,,0.050,0,0,,,2f54f6f,third_full_pass.rst
third_full_pass_route_extracted,detailed route (closure stage's judge),-0.874,-64.06,-0.505,0,0,,,2f54f6f,third_full_pass.rst
third_full_pass,sign-off (SIGNOFF FAIL),-1.300,-29.55,0.050,0,0,,54761,f789e6b,third_full_pass.rst
fourth_full_pass_grt,global route,-0.513,-5.22,-0.706,0,,,,de116ec,fourth_full_pass.rst
fourth_full_pass_grt_corner_rc,global route (estimates at corner capacitance),-0.711,-81.67,,0,,,,0ce26e1,fourth_full_pass.rst
fourth_full_pass_route_extracted,detailed route (closure stage's judge),-1.011,-99.25,-0.914,0,0,,,de116ec,fourth_full_pass.rst
fourth_full_pass_closure_hold_only,closure stage (judge FAIL),-1.004,-101.43,-0.030,0,0,,,2ff17f9,fourth_full_pass.rst
fourth_full_pass,sign-off (SIGNOFF OPEN),-0.879,-38.42,-0.036,0,0,1000257,55134,2ff17f9,fourth_full_pass.rst
closure_sizing_trial,closure stage on the third pass (judge FAIL),-1.319,-39.62,0.027,0,0,,,de116ec,closure_sizing_trial.rst
synthesis_adders,global placement (Kogge-Stone map),-1.350,-21.87,,,,,50289,63e0b55,synthesis_adders.rst
fifth_full_pass_global_route,global route (func slow one corner),-0.413,-4.93,-0.516,0,,,,1407abb,fifth_full_pass.rst
fifth_full_pass_routed,routing (closure stage input),-0.475,-22.25,-0.555,0,0,,,1407abb,fifth_full_pass.rst
fifth_full_pass,closure stage (judge FAIL; make signoff stopped),-1.068,-19.09,-0.046,0,0,,,1407abb,fifth_full_pass.rst
fifth_full_pass_closure_no_setup_sizing,closure stage without setup sizing (judge FAIL),-0.711,-31.00,-0.478,0,0,,,1407abb,fifth_full_pass.rst
fifth_full_pass_closure_guides,closure stage of d3cc415 on the fifth pass's layout (judge FAIL on fast slew misses; result rejected),-0.245,-5.56,0.085,0,0,,,d3cc415,sixth_full_pass.rst
sixth_full_pass_global_route,global route (flow repair; both corners; estimates),-0.324,-3.0,0.120,0,,,,d3cc415,sixth_full_pass.rst
sixth_full_pass_routed,routing (closure stage input),-0.545,-21.09,-0.427,0,0,,,d3cc415,sixth_full_pass.rst
sixth_full_pass_closure,closure stage (judge PASS),-0.222,-2.42,0.093,0,0,,,d3cc415,sixth_full_pass.rst
sixth_full_pass,sign-off (SIGNOFF FAIL on the stale clocks row; slack and electrical open),-0.222,-2.419,0.093,0,0,1031895,57447,d3cc415,sixth_full_pass.rst
sixth_full_pass_signoff_again,sign-off of the same build with the clocks row removed (SIGNOFF OPEN),-0.222,-2.419,0.093,0,0,1031895,57447,38a736c,sixth_full_pass.rst
mutants_missed_count,RTL (mutants; bench with the missed-pulse run),,,,,,,,fac0045,mutants_missed_count.rst
seventh_full_pass_global_route,global route (flow repair; both corners; estimates),-0.288,-2.5,0.120,0,,,,ded019d,seventh_full_pass.rst
seventh_full_pass_routed,routing (closure stage input),-1.028,-65.05,-0.440,0,0,,,ded019d,seventh_full_pass.rst
seventh_full_pass_closure,closure stage (judge PASS),-0.495,-5.88,0.109,0,0,,,ded019d,seventh_full_pass.rst
seventh_full_pass,sign-off (SIGNOFF OPEN; slack and electrical open),-0.495,-5.885,0.109,0,0,1037989,57891,ded019d,seventh_full_pass.rst
closure_rounds_trial_ecoR,closure stage on the seventh pass's layout (sizing rounds),-0.087,-0.621,0.109,,,,,1e7d82c,closure_rounds_trial.rst
closure_rounds_trial_ecoT,closure stage on the seventh pass's layout (rounds; SRAM input buffer),-0.103,-0.754,0.110,,,,,1e7d82c,closure_rounds_trial.rst
closure_rounds_trial_ecoV,closure stage of commit 1e7d82c on the seventh pass's layout (sign-off slack and electrical: electrical passes),-0.103,-0.754,0.110,,,,,1e7d82c,closure_rounds_trial.rst
closure_margin_trial_ecoM,closure stage of commit 799cfc9 (0.10 ns setup margin) on the seventh pass's layout (sign-off slack and electrical: both pass),0.006,0.000,0.110,,,,,799cfc9,closure_rounds_trial.rst
eighth_full_pass_routed,routing (closure stage input),-1.028,-65.05,-0.440,0,0,,,325bbeb,eighth_full_pass.rst
eighth_full_pass_closure,closure stage (judge PASS),0.006,0.000,0.110,0,0,,,325bbeb,eighth_full_pass.rst
eighth_full_pass,sign-off (SIGNOFF OPEN; only the tool: row on routing open),0.006,0.000,0.110,0,0,1038810,57895,325bbeb,eighth_full_pass.rst
release_1_0_routed,routing (closure stage input),-1.028,-65.05,-0.440,0,0,,,c9bbcce,release_1_0.rst
release_1_0_closure,closure stage (judge PASS),0.006,0.000,0.110,0,0,,,c9bbcce,release_1_0.rst
release_1_0,sign-off (SIGNOFF OPEN; only the tool: row on routing open),0.006,0.000,0.110,0,0,1038810,57895,c9bbcce,release_1_0.rst
eco1_first_result,ECO sign-off (SIGNOFF FAIL; setup and routing miss),-0.200,-0.352,0.108,0,26,1038810,57895,e513007,eco1_metal_change.rst
eco1_second_result,ECO sign-off subset (routing rules pass; setup miss),-0.198,-0.340,0.108,0,0,,,5ab4838,eco1_metal_change.rst
eco1_functional_result,ECO sign-off (SIGNOFF FAIL; func setup miss on release 1.0's worst path),-0.013,-0.013,0.109,0,0,1039013,57923,3fa35e1,eco1_metal_change.rst
eco1_trimmed_result,ECO sign-off on three threads beside the release run (SIGNOFF FAIL: rtl under load; routing open on the tool: row),0.003,0.000,0.109,0,0,1039013,57923,37a0519,eco1_metal_change.rst
release_1_1,sign-off of pxr_chip_eco1 in the release 1.1 run (SIGNOFF OPEN; only the tool: row on routing open),0.003,0.000,0.109,0,0,1039013,57923,37a0519,release_1_1.rst
scan_en_window,slack check of release 1.1's layout in capture with scan_en from its pad (edge: hold fails; window: passes),1.058,0.000,-1.864,0,,,,f9416ba,scan_en_window.rst
clock_plan_a,tree stage (trunk root branches taps; stopped before repair),,,,,,,,f84f452,clock_plan.rst
clock_plan_b,tree stage with repair (gate clones; placement estimate),-0.83,-16.94,,,,,,f84f452,clock_plan.rst
clock_plan_f,tree stage with repair (clones with enables repaired; placement estimate),-0.062,-0.13,-2.531,,,,,f9416ba,clock_plan.rst
clock_plan_f_route,detailed routing of trial F's layout (stopped: DRT-0222 on a tree buffer with no load),,,,0,,,,f9416ba,clock_plan.rst
clock_plan_h,tree stage with repair (bank gates behind the wrapper; placement estimate),-0.496,-0.62,-2.600,,,,,591c783,clock_plan.rst
clock_plan_i,tree stage with test taps (stopped after the balance),,,,,,,,bba8896,clock_plan.rst
clock_plan_h_grt,global route of trial H's layout (no overflow; stage timing on global-route parasitics),-0.950,-9.50,-0.228,0,,,,591c783,clock_plan.rst
clock_plan_h_route,detailed routing of trial H's layout (179 violations after 12 iterations; ended with the session),,,,0,179,,,591c783,clock_plan.rst
bist_fault,synthesis (BIST fault check; 19 of 19 runs pass on RTL and netlist),,,,,,,,c3fd0d0,bist_fault.rst
rtl_mends,RTL and bench (three RTL faults mended; 12 runs, 17 of 17 items; coverage 99.5%/98.7%; mutants 93.3%/85%),,,,,,,,88a8b30,rtl_mends.rst
rev2_first_pass,sign-off (closure stage's result rejected; SIGNOFF FAIL on slack electrical rtl routing goals),-0.429,-6.04,-1.630,0,0,1028057,57136,88a8b30,rev2_first_pass.rst
rev2_grt_spi_window,global route with the test-mode SPI window (placement and tree of the first pass),-0.381,-6.04,-0.219,0,,,,445e632,rev2_first_pass.rst
rev2_first_pass_eco_again,closure stage of 2867c68 on the first pass's routed database (result taken; judge figures),-0.041,-0.16,0.098,0,,,,2867c68,rev2_first_pass.rst
rev2_second_pass,sign-off (closure result rejected; routed input signed),-0.610,-17.98,-0.442,0,0,,,0a02558,rev2_second_pass.rst
closure_hold_guard,closure stage of b14af17 on the second pass's routed database (result taken; judge figures),-0.216,-0.408,0.037,,,,,b14af17,closure_hold_guard.rst
rev2_third_pass,global route of the third pass (detailed routing did not converge in the session),-0.406,,0.120,0,,,,9d1790f,rev2_third_pass.rst
rev2_fourth_pass,sign-off (closure result rejected; routed input signed),-1.935,-164.4,-0.758,0,12,,50377,c0ba900,rev2_fourth_pass.rst
closure_driver_buffers,closure stage of 44d68de on the fourth pass's routed database (result rejected; judge figures),-0.498,-1.798,-0.117,,0,,,44d68de,closure_driver_buffers.rst
rev2_fifth_pass,route stage of the fifth pass (global-route timing; stopped in the closure stage),-0.452,,-0.062,0,12,,,9d8fd37,rev2_fifth_pass.rst
rev2_fifth_pass_closure,sign-off of the closure stage of a5e68ff on the fifth pass's routed database (result taken),-0.531,-1.646,-0.116,0,0,,50377,a5e68ff,rev2_fifth_pass_closure.rst
rev2_sixth_pass,route stage of the sixth pass (routed input of the closure stage; closure not finished),-0.691,,-0.203,0,0,,,72238f2,rev2_sixth_pass.rst
