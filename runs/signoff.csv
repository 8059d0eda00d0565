name,figure,value
qm_slice,bench_dequeue_latency_cycles,11
qm_slice,bench_slice_dequeue_mops,415
qm_slice,bench_slice_enqueue_mops,415
qm_slice,bench_slice_packet_mops,307
qm_slice,cell_area_um2,3891.74
qm_slice,core_area_um2,15488.6
qm_slice,die_area_um2,16038
qm_slice,excepted_endpoints,0
qm_slice,exceptions,8
qm_slice,hold_slack_ns,0.011041
qm_slice,period_ns,1.2047
qm_slice,power_mw,62.6369
qm_slice,setup_slack_ns,0.084847
qm_slice,synth_cells,24146
qm_slice,timed_endpoints,31867
qm_slice,wire_length_um,177829
qm_slice_eco,bench_dequeue_latency_cycles,11
qm_slice_eco,bench_slice_dequeue_mops,415
qm_slice_eco,bench_slice_enqueue_mops,415
qm_slice_eco,bench_slice_packet_mops,307
qm_slice_eco,cell_area_um2,3891.74
qm_slice_eco,core_area_um2,15488.6
qm_slice_eco,die_area_um2,16038
qm_slice_eco,excepted_endpoints,0
qm_slice_eco,exceptions,8
qm_slice_eco,hold_slack_ns,0.010989
qm_slice_eco,period_ns,1.2047
qm_slice_eco,power_mw,62.638
qm_slice_eco,setup_slack_ns,0.068883
qm_slice_eco,synth_cells,24089
qm_slice_eco,timed_endpoints,31870
qm_slice_eco,wire_length_um,178811
qm_top,bench_dequeue_latency_cycles,11
qm_top,bench_slice_dequeue_mops,415
qm_top,bench_slice_enqueue_mops,415
qm_top,bench_slice_packet_mops,307
qm_top,cell_area_um2,694.562
qm_top,core_area_um2,161316
qm_top,die_area_um2,162551
qm_top,excepted_endpoints,684
qm_top,exceptions,17
qm_top,hold_slack_ns,0.011686
qm_top,max_delays_ns,1.2047
qm_top,period_ns,1.2047
qm_top,power_mw,504.479
qm_top,setup_slack_ns,0.0283
qm_top,synth_cells,1850
qm_top,timed_endpoints,8877
qm_top,wire_length_um,289965
qm_top_eco,bench_dequeue_latency_cycles,11
qm_top_eco,bench_slice_dequeue_mops,415
qm_top_eco,bench_slice_enqueue_mops,415
qm_top_eco,bench_slice_packet_mops,307
qm_top_eco,cell_area_um2,694.562
qm_top_eco,core_area_um2,161316
qm_top_eco,die_area_um2,162551
qm_top_eco,excepted_endpoints,684
qm_top_eco,exceptions,17
qm_top_eco,hold_slack_ns,0.011686
qm_top_eco,max_delays_ns,1.2047
qm_top_eco,period_ns,1.2047
qm_top_eco,power_mw,504.479
qm_top_eco,setup_slack_ns,0.028608
qm_top_eco,synth_cells,1850
qm_top_eco,timed_endpoints,8901
qm_top_eco,wire_length_um,289965
