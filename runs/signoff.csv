name,figure,value
seafarer_vrf,bench_cycles,1639
seafarer_vrf,bench_one_wave_rate,1
seafarer_vrf,bench_pair_rate,1
seafarer_vrf,bench_shift_from_ns,262.5
seafarer_vrf,bench_shift_to_ns,1762.5
seafarer_vrf,bench_workload_from_ns,453
seafarer_vrf,bench_workload_to_ns,1356.5
seafarer_vrf,cell_area_um2,9069.96
seafarer_vrf,core_area_um2,91294.3
seafarer_vrf,die_area_um2,92160.5
seafarer_vrf,excepted_endpoints,7002
seafarer_vrf,exceptions,18
seafarer_vrf,hold_slack_ns,0.003137
seafarer_vrf,max_delays_ns,8.1765
seafarer_vrf,period_ns,1.1765
seafarer_vrf,power_mw,192.352
seafarer_vrf,setup_slack_ns,0.043736
seafarer_vrf,synth_cells,45050
seafarer_vrf,timed_endpoints,100626
seafarer_vrf,wire_length_um,762431
seafarer_vrf-shift,bench_cycles,2153
seafarer_vrf-shift,bench_one_wave_rate,1
seafarer_vrf-shift,bench_pair_rate,1
seafarer_vrf-shift,bench_shift_from_ns,262.5
seafarer_vrf-shift,bench_shift_to_ns,1762.5
seafarer_vrf-shift,bench_workload_from_ns,453
seafarer_vrf-shift,bench_workload_to_ns,1356.5
seafarer_vrf-shift,cell_area_um2,9069.96
seafarer_vrf-shift,core_area_um2,91294.3
seafarer_vrf-shift,die_area_um2,92160.5
seafarer_vrf-shift,excepted_endpoints,7002
seafarer_vrf-shift,exceptions,18
seafarer_vrf-shift,hold_slack_ns,0.003137
seafarer_vrf-shift,max_delays_ns,8.1765
seafarer_vrf-shift,period_ns,1.1765
seafarer_vrf-shift,power_mw,17.2085
seafarer_vrf-shift,setup_slack_ns,0.043736
seafarer_vrf-shift,synth_cells,45050
seafarer_vrf-shift,timed_endpoints,100626
seafarer_vrf-shift,wire_length_um,762431
vrf_part,bench_cycles,1639
vrf_part,bench_one_wave_rate,1
vrf_part,bench_pair_rate,1
vrf_part,bench_shift_from_ns,262.5
vrf_part,bench_shift_to_ns,1762.5
vrf_part,bench_workload_from_ns,453
vrf_part,bench_workload_to_ns,1356.5
vrf_part,cell_area_um2,4142.09
vrf_part,core_area_um2,12510.1
vrf_part,die_area_um2,13004
vrf_part,excepted_endpoints,746
vrf_part,exceptions,9
vrf_part,hold_slack_ns,0.006904
vrf_part,max_delays_ns,31.1765
vrf_part,period_ns,1.1765
vrf_part,power_mw,41.6637
vrf_part,setup_slack_ns,0.004547
vrf_part,synth_cells,20011
vrf_part,timed_endpoints,44341
vrf_part,wire_length_um,319022
vrf_part-shift,bench_cycles,2153
vrf_part-shift,bench_one_wave_rate,1
vrf_part-shift,bench_pair_rate,1
vrf_part-shift,bench_shift_from_ns,262.5
vrf_part-shift,bench_shift_to_ns,1762.5
vrf_part-shift,bench_workload_from_ns,453
vrf_part-shift,bench_workload_to_ns,1356.5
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
