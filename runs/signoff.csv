name,figure,value
vrf_part,bench_cycles,1623
vrf_part,bench_one_wave_rate,1
vrf_part,bench_pair_rate,1
vrf_part,bench_shift_from_ns,262.5
vrf_part,bench_shift_to_ns,1762.5
vrf_part,bench_workload_from_ns,450.6
vrf_part,bench_workload_to_ns,1354.2
vrf_part,cell_area_um2,4257.94
vrf_part,core_area_um2,12706.3
vrf_part,die_area_um2,13198
vrf_part,excepted_endpoints,746
vrf_part,exceptions,9
vrf_part,hold_slack_ns,0.006402
vrf_part,max_delays_ns,31.1765
vrf_part,period_ns,1.1765
vrf_part,power_mw,41.9923
vrf_part,setup_slack_ns,0.055871
vrf_part,synth_cells,20011
vrf_part,timed_endpoints,44341
vrf_part,wire_length_um,345240
vrf_part-shift,bench_cycles,2152
vrf_part-shift,bench_one_wave_rate,1
vrf_part-shift,bench_pair_rate,1
vrf_part-shift,bench_shift_from_ns,262.5
vrf_part-shift,bench_shift_to_ns,1762.5
vrf_part-shift,bench_workload_from_ns,450.6
vrf_part-shift,bench_workload_to_ns,1354.2
vrf_part-shift,cell_area_um2,4257.94
vrf_part-shift,core_area_um2,12706.3
vrf_part-shift,die_area_um2,13198
vrf_part-shift,excepted_endpoints,746
vrf_part-shift,exceptions,9
vrf_part-shift,hold_slack_ns,0.006402
vrf_part-shift,max_delays_ns,31.1765
vrf_part-shift,period_ns,1.1765
vrf_part-shift,power_mw,3.18205
vrf_part-shift,setup_slack_ns,0.055871
vrf_part-shift,synth_cells,20011
vrf_part-shift,timed_endpoints,44341
vrf_part-shift,wire_length_um,345240
