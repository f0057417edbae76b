name,figure,value
sft_part,bench_cycles,69556
sft_part,bench_grid_cycles,21096
sft_part,bench_iteration_cycles,5232
sft_part,bench_round_trip_cycles,6
sft_part,bench_slot_cycles,3
sft_part,cell_area_um2,7755.16
sft_part,core_area_um2,19186.3
sft_part,die_area_um2,19829.6
sft_part,excepted_endpoints,0
sft_part,exceptions,4
sft_part,hold_slack_ns,0.002687
sft_part,period_ns,0.88889
sft_part,power_mw,49.803
sft_part,setup_slack_ns,0.003612
sft_part,synth_cells,53143
sft_part,timed_endpoints,28840
sft_part,wire_length_um,307565
sft_top,bench_cycles,69556
sft_top,bench_grid_cycles,21096
sft_top,bench_iteration_cycles,5232
sft_top,bench_round_trip_cycles,6
sft_top,bench_slot_cycles,3
sft_top,cell_area_um2,3595.18
sft_top,core_area_um2,217678
sft_top,die_area_um2,218687
sft_top,excepted_endpoints,288
sft_top,exceptions,14
sft_top,hold_slack_ns,0.00336
sft_top,iteration_over_bound_cycles,-168
sft_top,max_delays_ns,15.3333
sft_top,period_ns,0.88889
sft_top,power_mw,410.876
sft_top,setup_slack_ns,0.012569
sft_top,synth_cells,17045
sft_top,timed_endpoints,16778
sft_top,wire_length_um,813874
