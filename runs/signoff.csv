name,figure,value
tre_slice,cell_area_um2,3472.29
tre_slice,core_area_um2,10546.9
tre_slice,die_area_um2,11016
tre_slice,excepted_endpoints,0
tre_slice,exceptions,1
tre_slice,hold_slack_ns,0.010718
tre_slice,period_ns,1
tre_slice,power_mw,40.763
tre_slice,setup_slack_ns,0.062253
tre_slice,synth_cells,21305
tre_slice,timed_endpoints,17300
tre_slice,wire_length_um,139063
tre_slice-eco,cell_area_um2,3497.61
tre_slice-eco,core_area_um2,10546.9
tre_slice-eco,die_area_um2,11016
tre_slice-eco,eco_cells,274
tre_slice-eco,excepted_endpoints,0
tre_slice-eco,exceptions,1
tre_slice-eco,hold_slack_ns,0.010418
tre_slice-eco,period_ns,1
tre_slice-eco,power_mw,40.8017
tre_slice-eco,setup_slack_ns,0.005256
tre_slice-eco,synth_cells,21295
tre_slice-eco,timed_endpoints,17348
tre_slice-eco,wire_length_um,141566
tre_slice_b8,cell_area_um2,4295.3
tre_slice_b8,core_area_um2,13236.2
tre_slice_b8,die_area_um2,13780.8
tre_slice_b8,excepted_endpoints,0
tre_slice_b8,exceptions,1
tre_slice_b8,hold_slack_ns,0.005066
tre_slice_b8,period_ns,1
tre_slice_b8,power_mw,52.3237
tre_slice_b8,setup_slack_ns,0.080775
tre_slice_b8,synth_cells,25697
tre_slice_b8,timed_endpoints,20772
tre_slice_b8,wire_length_um,173966
tre_slice_b8-eco,cell_area_um2,4330.14
tre_slice_b8-eco,core_area_um2,13236.2
tre_slice_b8-eco,die_area_um2,13780.8
tre_slice_b8-eco,eco_cells,380
tre_slice_b8-eco,excepted_endpoints,0
tre_slice_b8-eco,exceptions,1
tre_slice_b8-eco,hold_slack_ns,0.001757
tre_slice_b8-eco,period_ns,1
tre_slice_b8-eco,power_mw,52.3831
tre_slice_b8-eco,setup_slack_ns,0.030646
tre_slice_b8-eco,synth_cells,25377
tre_slice_b8-eco,timed_endpoints,20836
tre_slice_b8-eco,wire_length_um,177638
tre_top,bench_blocks_per_cycle,1
tre_top,bench_contention_blocks_per_cycle,0.9719
tre_top,bench_cycles,68134
tre_top,bench_held_blocks_per_cycle,0.9474
tre_top,bench_steady_end_ns,33854.7
tre_top,bench_steady_start_ns,29784.7
tre_top,cell_area_um2,6679.54
tre_top,core_area_um2,120769
tre_top,die_area_um2,122276
tre_top,excepted_endpoints,348
tre_top,exceptions,7
tre_top,hold_slack_ns,0.001686
tre_top,max_delays_ns,1
tre_top,period_ns,1
tre_top,power_mw,193.832
tre_top,setup_slack_ns,0.02437
tre_top,synth_cells,44709
tre_top,timed_endpoints,32862
tre_top,wire_length_um,386710
tre_top-eco,bench_blocks_per_cycle,1
tre_top-eco,bench_contention_blocks_per_cycle,1
tre_top-eco,bench_cycles,68134
tre_top-eco,bench_held_blocks_per_cycle,0.9544
tre_top-eco,bench_steady_end_ns,33854.7
tre_top-eco,bench_steady_start_ns,29784.7
tre_top-eco,cell_area_um2,6743.53
tre_top-eco,core_area_um2,120769
tre_top-eco,die_area_um2,122276
tre_top-eco,eco_cells,103
tre_top-eco,excepted_endpoints,348
tre_top-eco,exceptions,7
tre_top-eco,hold_slack_ns,0.000495
tre_top-eco,max_delays_ns,1
tre_top-eco,period_ns,1
tre_top-eco,power_mw,196.478
tre_top-eco,setup_slack_ns,0.011106
tre_top-eco,synth_cells,44954
tre_top-eco,timed_endpoints,32966
tre_top-eco,wire_length_um,389024
tre_top_b8,bench_blocks_per_cycle,1
tre_top_b8,bench_contention_blocks_per_cycle,0.986
tre_top_b8,bench_cycles,91514
tre_top_b8,bench_held_blocks_per_cycle,0.9844
tre_top_b8,bench_steady_end_ns,39454.7
tre_top_b8,bench_steady_start_ns,35384.7
tre_top_b8,cell_area_um2,6713.04
tre_top_b8,core_area_um2,145702
tre_top_b8,die_area_um2,147358
tre_top_b8,excepted_endpoints,348
tre_top_b8,exceptions,7
tre_top_b8,hold_slack_ns,0.00301
tre_top_b8,max_delays_ns,1
tre_top_b8,period_ns,1
tre_top_b8,power_mw,242.315
tre_top_b8,setup_slack_ns,0.001714
tre_top_b8,synth_cells,44829
tre_top_b8,timed_endpoints,32918
tre_top_b8,wire_length_um,383186
tre_top_b8-eco,bench_blocks_per_cycle,1
tre_top_b8-eco,bench_contention_blocks_per_cycle,1
tre_top_b8-eco,bench_cycles,91514
tre_top_b8-eco,bench_held_blocks_per_cycle,0.9883
tre_top_b8-eco,bench_steady_end_ns,39454.7
tre_top_b8-eco,bench_steady_start_ns,35384.7
tre_top_b8-eco,cell_area_um2,6722.5
tre_top_b8-eco,core_area_um2,145702
tre_top_b8-eco,die_area_um2,147358
tre_top_b8-eco,eco_cells,103
tre_top_b8-eco,excepted_endpoints,348
tre_top_b8-eco,exceptions,7
tre_top_b8-eco,hold_slack_ns,0.00301
tre_top_b8-eco,max_delays_ns,1
tre_top_b8-eco,period_ns,1
tre_top_b8-eco,power_mw,242.556
tre_top_b8-eco,setup_slack_ns,0.001914
tre_top_b8-eco,synth_cells,44487
tre_top_b8-eco,timed_endpoints,32982
tre_top_b8-eco,wire_length_um,384556
