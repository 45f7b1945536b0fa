name,figure,value
feg_chip,bench_bank0_requests,2227
feg_chip,bench_bank1_requests,2037
feg_chip,bench_bank2_requests,1808
feg_chip,bench_bank3_requests,1774
feg_chip,bench_bank4_requests,2570
feg_chip,bench_bank5_requests,2266
feg_chip,bench_bank_access_cycles_max,6
feg_chip,bench_comb_crossings_per_cycle,0.291
feg_chip,bench_corner_slow_groups,6
feg_chip,bench_crossings_per_cycle,2.007
feg_chip,bench_cycles,38174
feg_chip,bench_slow_groups,0
feg_chip,bench_text_bank0_requests,11
feg_chip,bench_text_bank1_requests,0
feg_chip,bench_text_bank2_requests,12
feg_chip,bench_text_bank3_requests,5
feg_chip,bench_text_bank4_requests,34
feg_chip,bench_text_bank5_requests,4
feg_chip,bench_text_crossings_per_cycle,0.285
feg_chip,bench_unsorted_slow_groups,4
feg_chip,cell_area_um2,2.29184e+06
feg_chip,core_area_um2,5.44905e+06
feg_chip,die_area_um2,9.8049e+06
feg_chip,excepted_endpoints,1564
feg_chip,exceptions,15
feg_chip,hold_slack_ns,0.112197
feg_chip,max_delays_ns,48
feg_chip,multicycles,-1
feg_chip,period_ns,8.695
feg_chip,power_mw,125.442
feg_chip,setup_slack_ns,0.12004
feg_chip,synth_cells,87596
feg_chip,timed_endpoints,96848
feg_chip,wire_length_um,7.2549e+06
