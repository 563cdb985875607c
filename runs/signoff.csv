name,figure,value
pxr_chip,bench_cycles,129839
pxr_chip,bench_load_end_ns,907538
pxr_chip,bench_load_start_ns,465692
pxr_chip,bench_missed_pulses,0
pxr_chip,bench_samples_per_kclk,500
pxr_chip,cell_area_um2,1.03881e+06
pxr_chip,core_area_um2,3.34104e+06
pxr_chip,die_area_um2,6.76904e+06
pxr_chip,excepted_endpoints,724
pxr_chip,exceptions,15
pxr_chip,hold_slack_ns,0.109656
pxr_chip,max_delays_ns,7.27
pxr_chip,period_ns,7.2727
pxr_chip,power_mw,102.099
pxr_chip,setup_slack_ns,0.005976
pxr_chip,synth_cells,50255
pxr_chip,timed_endpoints,33511
pxr_chip,wire_length_um,4.32071e+06
pxr_chip_eco1,bench_cycles,129839
pxr_chip_eco1,bench_load_end_ns,907538
pxr_chip_eco1,bench_load_start_ns,465692
pxr_chip_eco1,bench_missed_pulses,0
pxr_chip_eco1,bench_samples_per_kclk,500
pxr_chip_eco1,cell_area_um2,1.03901e+06
pxr_chip_eco1,core_area_um2,3.34104e+06
pxr_chip_eco1,die_area_um2,6.76904e+06
pxr_chip_eco1,excepted_endpoints,724
pxr_chip_eco1,exceptions,15
pxr_chip_eco1,hold_slack_ns,0.109422
pxr_chip_eco1,max_delays_ns,7.27
pxr_chip_eco1,period_ns,7.2727
pxr_chip_eco1,power_mw,102.088
pxr_chip_eco1,setup_slack_ns,0.003191
pxr_chip_eco1,synth_cells,50485
pxr_chip_eco1,timed_endpoints,31845
pxr_chip_eco1,wire_length_um,4.31859e+06
pxr_chip_rev2,bench_cycles,129839
pxr_chip_rev2,bench_load_end_ns,907538
pxr_chip_rev2,bench_load_start_ns,465692
pxr_chip_rev2,bench_missed_pulses,0
pxr_chip_rev2,bench_samples_per_kclk,500
pxr_chip_rev2,cell_area_um2,1.09218e+06
pxr_chip_rev2,core_area_um2,3.34104e+06
pxr_chip_rev2,die_area_um2,6.76904e+06
pxr_chip_rev2,excepted_endpoints,728
pxr_chip_rev2,exceptions,14
pxr_chip_rev2,hold_slack_ns,-0.115542
pxr_chip_rev2,max_delays_ns,7.27
pxr_chip_rev2,period_ns,7.2727
pxr_chip_rev2,power_mw,103.087
pxr_chip_rev2,setup_slack_ns,-0.531132
pxr_chip_rev2,synth_cells,50377
pxr_chip_rev2,timed_endpoints,39225
pxr_chip_rev2,wire_length_um,4.72505e+06
