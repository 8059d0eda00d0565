kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# abutting ingress pipes
[[timing.port]]
name = ["s*_enq_*", "s*_rel_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

# distant scheduler
[[timing.port]]
name = "gnt*"
modes = ["func", "bist"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]

# abutting cell builders
[[timing.port]]
name = "deq*"
modes = ["func", "bist"]
output_ns = [0.0, 0.48]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# test and status pins
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the workload run
[[goal]]
figure = "bench_slice_enqueue_mops"
min = 415.0

[[goal]]
figure = "bench_slice_dequeue_mops"
min = 415.0

[[goal]]
figure = "bench_slice_packet_mops"
min = 298.0

[[goal]]
figure = "bench_dequeue_latency_cycles"
max = 11
