# sarmiento_dpc_144: limits of the 144 MHz grade (32 converters at 4.5 MS/s)

kind = "block"
kit  = "ihp-sg13g2"

# same RTL function as the 120 MHz grade; the bar is twice its first synthesis
cells = 42000

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# 144 MHz in functional mode, 25 MHz in scan shift
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.944
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# input stream from the front-end interface, west edge: 39.6% of the period, as at 120 MHz
[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 2.75]

# output stream to the link serializer, east edge: 50.4% of the period, as at 120 MHz; tready shares it
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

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

# throughput and latency in cycles, from the workload's FIGURE lines, as at 120 MHz
[[goal]]
figure = "bench_line_period_cycles"
max    = 2112

[[goal]]
figure = "bench_throughput_pct"
min    = 100

[[goal]]
figure = "bench_latency_beyond_line_cycles"
max    = 48

# drop-in for the 120 MHz grade: the same frozen outline, die 2214.24 x 1485.54 um
[[goal]]
figure = "die_area_um2"
min    = 3289300
max    = 3289400
