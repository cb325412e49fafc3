kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# valve interface, abutting neighbour
[[timing.port]]
name = "vi_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# network solver link, across the spine
[[timing.port]]
name = "ns_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput and arm latency from the workload run
[[goal]]
figure = "bench_stream_cycles"
max = 192

[[goal]]
figure = "bench_arm_latency_cycles"
max = 23

# six 128x64 state banks
[[goal]]
figure = "macro_area_um2"
min = 2166

# outline fixed at RTL freeze: 192.240 x 120.150 um die, 1.6:1, from 54% utilization
[[goal]]
figure = "die_area_um2"
min = 23097.0
max = 23098.0
