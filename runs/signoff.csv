name,figure,value
bharal_tlb,bench_bist_end_ns,10779.9
bharal_tlb,bench_bist_start_ns,8423.1
bharal_tlb,bench_hit_latency_cycles,7
bharal_tlb,bench_run_end_ns,2691.79
bharal_tlb,bench_run_start_ns,0
bharal_tlb,bench_steady_end_ns,2593.7
bharal_tlb,bench_steady_start_ns,1556.4
bharal_tlb,bench_translations_per_cycle,64
bharal_tlb,cell_area_um2,3497.67
bharal_tlb,core_area_um2,208413
bharal_tlb,die_area_um2,209615
bharal_tlb,excepted_endpoints,21278
bharal_tlb,exceptions,9
bharal_tlb,hold_slack_ns,0.00482
bharal_tlb,max_delays_ns,0.943
bharal_tlb,period_ns,0.943
bharal_tlb,power_mw,490.538
bharal_tlb,setup_slack_ns,0.00817
bharal_tlb,synth_cells,14124
bharal_tlb,timed_endpoints,78543
bharal_tlb,wire_length_um,432281
tlb_slice,bench_bist_end_ns,5269.9
tlb_slice,bench_bist_start_ns,2851.4
tlb_slice,bench_cycles,4089
tlb_slice,bench_run_end_ns,3859.54
tlb_slice,bench_run_start_ns,0
tlb_slice,cell_area_um2,4530.37
tlb_slice,core_area_um2,21252.1
tlb_slice,die_area_um2,21675
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,3
tlb_slice,hold_slack_ns,0.001264
tlb_slice,period_ns,0.943
tlb_slice,power_mw,60.0211
tlb_slice,setup_slack_ns,0.01107
tlb_slice,synth_cells,27566
tlb_slice,timed_endpoints,47365
tlb_slice,wire_length_um,303972
