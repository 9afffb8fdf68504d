kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# CLOCKS
# 130 MHz speed grade: the pixel clock at 7.69 ns with 3% setup uncertainty. Everything else,
# the bus and shift clocks, port delays, supply, outline and goals, is as in the 118 MHz grade.
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.231]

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

# THROUGHPUT
[[goal]]
figure = "bench_lane_pixels_per_clock"
min = 8.0

# OUTLINE
# 3,302.88 x 623.70 um at 52% starting utilization with scan flip-flops in.
[[goal]]
figure = "die_area_um2"
max = 2060100.0

# POWER
# In the full-line-rate window of the workload run, a lane of the 130 MHz grade draws no more than
# a lane of the 118 MHz grade did in release 2.2 over the same lines (76.48 mW, rounded down).
[[goal]]
figure = "power_mw"
max = 76.4
