# sarmiento_dpc: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# planned size is about 21,000 cells at FIFO_DEPTH 96 (first synthesis); the bar is twice that
cells = 42000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# 120 MHz in functional mode, 25 MHz in scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# input stream from the front-end interface, west edge
[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 3.3]

# output stream to the link serializer, east edge; tready shares the 4.2 ns budget
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# scan ports, 40% of the shift period each way
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port, every mode
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 30

# throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_line_period_cycles"
max    = 2112

[[goal]]
figure = "bench_throughput_pct"
min    = 100

[[goal]]
figure = "bench_latency_beyond_line_cycles"
max    = 48

# outline frozen at RTL freeze: die 2214.24 x 1485.54 um from 52% utilization at aspect 1.5
[[goal]]
figure = "die_area_um2"
min    = 3289300
max    = 3289400
