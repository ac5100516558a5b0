name,figure,value
tlb_stage,bench_hit_latency_cycles,6
tlb_stage,bench_lookups_per_cycle,2
tlb_stage,bench_walk_interval_cycles,41.62
tlb_stage,bench_walk_slots,4
tlb_stage,cell_area_um2,12214.5
tlb_stage,cell_power_mw,19.0381
tlb_stage,core_area_um2,23745.2
tlb_stage,die_area_um2,24989.5
tlb_stage,die_aspect_ratio,2
tlb_stage,excepted_endpoints,1820
tlb_stage,exceptions,25
tlb_stage,hold_slack_ns,0.013209
tlb_stage,max_delays_ns,9.5384
tlb_stage,period_ns,0.7692
tlb_stage,power_mw,45.454
tlb_stage,setup_slack_ns,0.017306
tlb_stage,synth_cells,81627
tlb_stage,timed_endpoints,57534
tlb_stage,walk_interval_at_12_slots_cycles,13.8733
tlb_stage,wire_length_um,836999
tlb_stage_b0,bench_hit_latency_cycles,6
tlb_stage_b0,bench_lookups_per_cycle,2
tlb_stage_b0,bench_walk_interval_cycles,41.62
tlb_stage_b0,bench_walk_slots,4
tlb_stage_b0,cell_area_um2,12225.2
tlb_stage_b0,cell_power_mw,19.0502
tlb_stage_b0,core_area_um2,23745.2
tlb_stage_b0,die_area_um2,24989.5
tlb_stage_b0,die_aspect_ratio,2
tlb_stage_b0,eco_cells_changed,66
tlb_stage_b0,excepted_endpoints,1820
tlb_stage_b0,exceptions,25
tlb_stage_b0,hold_slack_ns,0.013208
tlb_stage_b0,max_delays_ns,9.5384
tlb_stage_b0,period_ns,0.7692
tlb_stage_b0,power_mw,45.4662
tlb_stage_b0,setup_slack_ns,0.017265
tlb_stage_b0,synth_cells,81578
tlb_stage_b0,timed_endpoints,57542
tlb_stage_b0,walk_interval_at_12_slots_cycles,13.8733
tlb_stage_b0,wire_length_um,840902
