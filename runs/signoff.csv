name,figure,value
qm_slice,bench_dequeue_latency_cycles,11
qm_slice,bench_slice_dequeue_mops,415
qm_slice,bench_slice_enqueue_mops,415
qm_slice,bench_slice_packet_mops,307
qm_slice,cell_area_um2,3883.51
qm_slice,core_area_um2,15488.6
qm_slice,die_area_um2,16038
qm_slice,excepted_endpoints,0
qm_slice,exceptions,8
qm_slice,hold_slack_ns,0.013038
qm_slice,period_ns,1.2047
qm_slice,power_mw,62.5603
qm_slice,setup_slack_ns,0.054738
qm_slice,synth_cells,24146
qm_slice,timed_endpoints,31747
qm_slice,wire_length_um,176031
qm_top,bench_dequeue_latency_cycles,11
qm_top,bench_slice_dequeue_mops,415
qm_top,bench_slice_enqueue_mops,415
qm_top,bench_slice_packet_mops,307
qm_top,cell_area_um2,682.315
qm_top,core_area_um2,161316
qm_top,die_area_um2,162551
qm_top,excepted_endpoints,684
qm_top,exceptions,17
qm_top,hold_slack_ns,0.008569
qm_top,max_delays_ns,1.2047
qm_top,period_ns,1.2047
qm_top,power_mw,503.676
qm_top,setup_slack_ns,0.022493
qm_top,synth_cells,1860
qm_top,timed_endpoints,8853
qm_top,wire_length_um,290772
