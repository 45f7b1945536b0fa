name,figure,value
feg_chip,bench_bank0_requests,2277
feg_chip,bench_bank1_requests,2093
feg_chip,bench_bank2_requests,1849
feg_chip,bench_bank3_requests,1805
feg_chip,bench_bank4_requests,2570
feg_chip,bench_bank5_requests,2266
feg_chip,bench_bank_access_cycles_max,6
feg_chip,bench_comb_crossings_per_cycle,0.291
feg_chip,bench_corner_slow_groups,4
feg_chip,bench_crossings_per_cycle,2.014
feg_chip,bench_cycles,38075
feg_chip,bench_shallow_crossings_per_cycle,2.006
feg_chip,bench_shallow_cycles,38380
feg_chip,bench_shallow_slow_groups,0
feg_chip,bench_slow_groups,0
feg_chip,bench_text_bank0_requests,11
feg_chip,bench_text_bank1_requests,0
feg_chip,bench_text_bank2_requests,11
feg_chip,bench_text_bank3_requests,5
feg_chip,bench_text_bank4_requests,34
feg_chip,bench_text_bank5_requests,4
feg_chip,bench_text_crossings_per_cycle,0.286
feg_chip,bench_unsorted_slow_groups,2
feg_chip,cell_area_um2,2.29953e+06
feg_chip,core_area_um2,5.44905e+06
feg_chip,die_area_um2,9.8049e+06
feg_chip,excepted_endpoints,1730
feg_chip,exceptions,15
feg_chip,hold_slack_ns,0.104933
feg_chip,max_delays_ns,48
feg_chip,multicycles,-1
feg_chip,period_ns,8.695
feg_chip,power_mw,114.1
feg_chip,setup_slack_ns,0.026426
feg_chip,synth_cells,89125
feg_chip,timed_endpoints,97507
feg_chip,wire_length_um,7.51226e+06
feg_chip_compact,bench_bank0_requests,2277
feg_chip_compact,bench_bank1_requests,2093
feg_chip_compact,bench_bank2_requests,1849
feg_chip_compact,bench_bank3_requests,1805
feg_chip_compact,bench_bank4_requests,2570
feg_chip_compact,bench_bank5_requests,2266
feg_chip_compact,bench_bank_access_cycles_max,6
feg_chip_compact,bench_comb_crossings_per_cycle,0.291
feg_chip_compact,bench_corner_slow_groups,4
feg_chip_compact,bench_crossings_per_cycle,2.014
feg_chip_compact,bench_cycles,38075
feg_chip_compact,bench_shallow_crossings_per_cycle,2.006
feg_chip_compact,bench_shallow_cycles,38380
feg_chip_compact,bench_shallow_slow_groups,0
feg_chip_compact,bench_slow_groups,0
feg_chip_compact,bench_text_bank0_requests,11
feg_chip_compact,bench_text_bank1_requests,0
feg_chip_compact,bench_text_bank2_requests,11
feg_chip_compact,bench_text_bank3_requests,5
feg_chip_compact,bench_text_bank4_requests,34
feg_chip_compact,bench_text_bank5_requests,4
feg_chip_compact,bench_text_crossings_per_cycle,0.286
feg_chip_compact,bench_unsorted_slow_groups,2
feg_chip_compact,cell_area_um2,2.27118e+06
feg_chip_compact,core_area_um2,4.53417e+06
feg_chip_compact,die_area_um2,8.625e+06
feg_chip_compact,excepted_endpoints,1700
feg_chip_compact,exceptions,15
feg_chip_compact,hold_slack_ns,0.080524
feg_chip_compact,max_delays_ns,48
feg_chip_compact,multicycles,-1
feg_chip_compact,period_ns,8.695
feg_chip_compact,power_mw,111.174
feg_chip_compact,setup_slack_ns,0.106644
feg_chip_compact,synth_cells,89125
feg_chip_compact,timed_endpoints,97043
feg_chip_compact,wire_length_um,7.01122e+06
