name,figure,value
tlb_stage,bench_hit_latency_cycles,6
tlb_stage,bench_lookups_per_cycle,2
tlb_stage,bench_walk_interval_cycles,41.62
tlb_stage,bench_walk_slots,4
tlb_stage,cell_area_um2,12101.7
tlb_stage,core_area_um2,23745.2
tlb_stage,die_area_um2,24989.5
tlb_stage,die_aspect_ratio,2
tlb_stage,excepted_endpoints,1764
tlb_stage,exceptions,25
tlb_stage,hold_slack_ns,0.012435
tlb_stage,max_delays_ns,9.6666
tlb_stage,period_ns,0.8333
tlb_stage,power_mw,48.3099
tlb_stage,setup_slack_ns,0.022489
tlb_stage,synth_cells,84440
tlb_stage,timed_endpoints,57290
tlb_stage,walk_interval_at_12_slots_cycles,13.8733
tlb_stage,wire_length_um,796306
