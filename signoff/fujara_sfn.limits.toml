# Fujara-SFN sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells is the first estimate; the value
# here is twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clocks: 3% setup uncertainty, 8 ps hold
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = "fwd_clk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = "mi_clk"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz, the forwarded clock at half that
[[timing.clock]]
name = "fwd_clk*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: IFFT samples
[[timing.port]]
name = "ifft_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# west to east: frame builder bus
[[timing.port]]
name = "fb_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "fb_out_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# north: T2-MI stream and APB
[[timing.port]]
name = "mi_t*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# south: lanes against fwd_clk at the pin, data 500 +/- 60 ps ahead of each edge
[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [-0.44, 0.44]
against = "pin"
both_edges = true

# other functional ports (resets): half their clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift: 30% of the shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput: 64/7 MS/s per channel, 36.6 MS/s in all
[[goal]]
figure = "bench_output_msps"
min = 36.5

[[goal]]
figure = "bench_channel_msps_min"
min = 9.13

# emission latency: at most 19 cycles, the same at every offset and mode
[[goal]]
figure = "bench_max_emission_latency_max_cycles"
max = 19

[[goal]]
figure = "emission_latency_spread_cycles"
value = "bench_max_emission_latency_max_cycles - bench_min_emission_latency_min_cycles"
max = 0

# outline fixed at RTL freeze: 52% utilization at about 1.6:1 gives a die of
# 536.544 x 346.680 um (core 532.224 x 342.360 um); bounded from both sides,
# since the macro rows fix the height and the area then fixes the width
[[goal]]
figure = "die_area_um2"
min = 186008
max = 186010

[[goal]]
figure = "core_area_um2"
min = 182211
max = 182214
