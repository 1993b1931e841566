name,figure,value
tarpon_tlb,bench_hit_latency_cycles,10
tarpon_tlb,bench_hit_lookups_per_cycle,3.983
tarpon_tlb,bench_recirculated_latency_cycles,14
tarpon_tlb,bench_workload_window_end_ns,4092.6
tarpon_tlb,bench_workload_window_start_ns,1870.3
tarpon_tlb,cell_area_um2,19356.2
tarpon_tlb,core_area_um2,227644
tarpon_tlb,die_area_um2,232076
tarpon_tlb,excepted_endpoints,336
tarpon_tlb,exceptions,14
tarpon_tlb,hold_slack_ns,1.1e-05
tarpon_tlb,max_delays_ns,0.74
tarpon_tlb,period_ns,0.74074
tarpon_tlb,power_mw,468.615
tarpon_tlb,setup_slack_ns,-0.046589
tarpon_tlb,synth_cells,81142
tarpon_tlb,timed_endpoints,103692
tarpon_tlb,wire_length_um,1.94858e+06
tlb_bank,bench_hit_latency_cycles,10
tlb_bank,bench_hit_lookups_per_cycle,3.983
tlb_bank,bench_recirculated_latency_cycles,14
tlb_bank,bench_workload_window_end_ns,4092.6
tlb_bank,bench_workload_window_start_ns,1870.3
tlb_bank,cell_area_um2,6877.36
tlb_bank,core_area_um2,16241
tlb_bank,die_area_um2,16796.2
tlb_bank,excepted_endpoints,0
tlb_bank,exceptions,2
tlb_bank,hold_slack_ns,0.004918
tlb_bank,period_ns,0.74074
tlb_bank,power_mw,47.2169
tlb_bank,setup_slack_ns,0.00632
tlb_bank,synth_cells,37494
tlb_bank,timed_endpoints,37477
tlb_bank,wire_length_um,310634
