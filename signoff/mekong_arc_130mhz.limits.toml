kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
# 130 MHz speed grade: the pixel clock at 7.69 ns with 3% setup uncertainty. Everything else,
# the bus and shift clocks, port delays, supply, outline and goals, is as in the 118 MHz grade.
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture: stuck-at capture pulses from the tester at the shift clock's 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_pixels_per_clock"
min = 32.0

[[goal]]
figure = "bench_lane_pixels_per_clock"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 20.0

# OUTLINE
# 3,610 x 2,900 um: four lanes with 40 um channels and the edge strips.
[[goal]]
figure = "die_area_um2"
max = 10470000.0

# POWER
# In the full-line-rate window of the workload run, the die of the 130 MHz grade draws no more than
# the die of the 118 MHz grade did in release 2.2 over the same lines (317.30 mW, rounded down).
[[goal]]
figure = "power_mw"
max = 317.3
