# layer decomposition engine, IHP SG13G2, one flat level
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 110,000 cells
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs: at most one core_clk period
max_delay_ns = 7.8

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.23]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# pixel input from the adjacent link receiver
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.1]

# motion-vector stream from the frame-rate converter
[[timing.port]]
name = "mv_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# front panel pixels
[[timing.port]]
name = "front_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# back panel pixels, to a serializer across the die
[[timing.port]]
name = "back_*"
modes = ["func"]
output_ns = [0.0, 4.3]

# configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 15.0]

# scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency from the workload bench
[[goal]]
figure = "bench_front_pixels_per_kclk"
min = 4000

[[goal]]
figure = "bench_max_latency_clocks"
max = 20

# outline: 3:2 at 62% starting utilization, fixed at RTL freeze (2948.40 x 1965.60 um)
[[goal]]
figure = "die_area_um2"
max = 5800000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.495
max = 1.505

# full-load power on the bench's workload, typical corner
[[goal]]
figure = "power_mw"
max = 108
