name,figure,value
qm_slice,bench_dequeue_latency_cycles,11
qm_slice,bench_slice_dequeue_mops,439
qm_slice,bench_slice_enqueue_mops,439
qm_slice,bench_slice_packet_mops,325
qm_slice,cell_area_um2,3928.2
qm_slice,core_area_um2,15488.6
qm_slice,die_area_um2,16038
qm_slice,excepted_endpoints,0
qm_slice,exceptions,11
qm_slice,hold_slack_ns,0.012155
qm_slice,period_ns,1.1377
qm_slice,power_mw,64.7841
qm_slice,setup_slack_ns,0.063139
qm_slice,synth_cells,24207
qm_slice,timed_endpoints,42428
qm_slice,wire_length_um,175793
qm_top,bench_dequeue_latency_cycles,11
qm_top,bench_slice_dequeue_mops,439
qm_top,bench_slice_enqueue_mops,439
qm_top,bench_slice_packet_mops,325
qm_top,cell_area_um2,656.712
qm_top,core_area_um2,161316
qm_top,die_area_um2,162551
qm_top,excepted_endpoints,856
qm_top,exceptions,24
qm_top,hold_slack_ns,0.005851
qm_top,max_delays_ns,11.1377
qm_top,period_ns,1.1377
qm_top,power_mw,522.228
qm_top,setup_slack_ns,0.05973
qm_top,synth_cells,1851
qm_top,timed_endpoints,11953
qm_top,wire_length_um,288858
