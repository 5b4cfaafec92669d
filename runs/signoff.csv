name,figure,value
tlb_slice,bench_cycles,4089
tlb_slice,cell_area_um2,4419.65
tlb_slice,core_area_um2,21252.1
tlb_slice,die_area_um2,21675
tlb_slice,excepted_endpoints,0
tlb_slice,exceptions,3
tlb_slice,hold_slack_ns,0.002179
tlb_slice,period_ns,0.943
tlb_slice,power_mw,59.8876
tlb_slice,setup_slack_ns,-0.005903
tlb_slice,synth_cells,27163
tlb_slice,timed_endpoints,46973
tlb_slice,wire_length_um,303005
