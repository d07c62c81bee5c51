# ENPING-HPS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000                     # twice the planned 9,000 of the top's own

[limits]
ir_drop_pct = 2.5                 # the top's share of the 3% per rail

[timing]
max_delay_ns = 0.889              # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["wrk*", "stb*"]           # link buses and lane status
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["eg_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["eg_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_egress_gbps"      # FIGURE egress_gbps of the sustained workload
min = 800.0

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles of runs without contention
max = 15
