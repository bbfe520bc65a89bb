name,figure,value
seafarer_vrf,bench_cycles,1623
seafarer_vrf,bench_one_wave_rate,1
seafarer_vrf,bench_pair_rate,1
seafarer_vrf,bench_shift_from_ns,262.5
seafarer_vrf,bench_shift_to_ns,1762.5
seafarer_vrf,bench_workload_from_ns,450.6
seafarer_vrf,bench_workload_to_ns,1354.2
seafarer_vrf,cell_area_um2,8166.84
seafarer_vrf,core_area_um2,91294.3
seafarer_vrf,die_area_um2,92160.5
seafarer_vrf,excepted_endpoints,6996
seafarer_vrf,exceptions,18
seafarer_vrf,hold_slack_ns,0.00507
seafarer_vrf,max_delays_ns,8.1765
seafarer_vrf,period_ns,1.1765
seafarer_vrf,power_mw,190.548
seafarer_vrf,setup_slack_ns,0.05742
seafarer_vrf,synth_cells,42248
seafarer_vrf,timed_endpoints,95737
seafarer_vrf,wire_length_um,755260
seafarer_vrf-shift,bench_cycles,2152
seafarer_vrf-shift,bench_one_wave_rate,1
seafarer_vrf-shift,bench_pair_rate,1
seafarer_vrf-shift,bench_shift_from_ns,262.5
seafarer_vrf-shift,bench_shift_to_ns,1762.5
seafarer_vrf-shift,bench_workload_from_ns,450.6
seafarer_vrf-shift,bench_workload_to_ns,1354.2
seafarer_vrf-shift,cell_area_um2,8166.84
seafarer_vrf-shift,core_area_um2,91294.3
seafarer_vrf-shift,die_area_um2,92160.5
seafarer_vrf-shift,excepted_endpoints,6996
seafarer_vrf-shift,exceptions,18
seafarer_vrf-shift,hold_slack_ns,0.00507
seafarer_vrf-shift,max_delays_ns,8.1765
seafarer_vrf-shift,period_ns,1.1765
seafarer_vrf-shift,power_mw,16.8688
seafarer_vrf-shift,setup_slack_ns,0.05742
seafarer_vrf-shift,synth_cells,42248
seafarer_vrf-shift,timed_endpoints,95737
seafarer_vrf-shift,wire_length_um,755260
vrf_part,bench_cycles,1623
vrf_part,bench_one_wave_rate,1
vrf_part,bench_pair_rate,1
vrf_part,bench_shift_from_ns,262.5
vrf_part,bench_shift_to_ns,1762.5
vrf_part,bench_workload_from_ns,450.6
vrf_part,bench_workload_to_ns,1354.2
vrf_part,cell_area_um2,4142.09
vrf_part,core_area_um2,12510.1
vrf_part,die_area_um2,13004
vrf_part,excepted_endpoints,746
vrf_part,exceptions,9
vrf_part,hold_slack_ns,0.006904
vrf_part,max_delays_ns,31.1765
vrf_part,period_ns,1.1765
vrf_part,power_mw,41.6839
vrf_part,setup_slack_ns,0.004547
vrf_part,synth_cells,20011
vrf_part,timed_endpoints,44341
vrf_part,wire_length_um,319022
vrf_part-shift,bench_cycles,2152
vrf_part-shift,bench_one_wave_rate,1
vrf_part-shift,bench_pair_rate,1
vrf_part-shift,bench_shift_from_ns,262.5
vrf_part-shift,bench_shift_to_ns,1762.5
vrf_part-shift,bench_workload_from_ns,450.6
vrf_part-shift,bench_workload_to_ns,1354.2
vrf_part-shift,cell_area_um2,4142.09
vrf_part-shift,core_area_um2,12510.1
vrf_part-shift,die_area_um2,13004
vrf_part-shift,excepted_endpoints,746
vrf_part-shift,exceptions,9
vrf_part-shift,hold_slack_ns,0.006904
vrf_part-shift,max_delays_ns,31.1765
vrf_part-shift,period_ns,1.1765
vrf_part-shift,power_mw,3.22204
vrf_part-shift,setup_slack_ns,0.004547
vrf_part-shift,synth_cells,20011
vrf_part-shift,timed_endpoints,44341
vrf_part-shift,wire_length_um,319022
