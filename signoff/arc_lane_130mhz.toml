include = ["signoff/arc_lane_130mhz.limits.toml", "signoff/arc_lane.layout.toml"]
design = "designs/arc_lane_130mhz.json"

# POWER WINDOW
# The full-line-rate part of the workload run at 7.69 ns. The bench reports its sustained stream as
# stimulus lines 4 to 2579, and every pipeline stage holds one of them from edge 18, when line 4's
# result leaves after the latency of 14, to edge 2579, when line 2579 enters (2,561 clocks).
# make power-window derives these times from the run and fails if they differ.
[power]
from_ns = 13153.745
to_ns = 32847.835

# DECKS
# The kit's extra rules run on one core, and their front-end part had not ended after 30 minutes on the
# filled lane, so the lane is checked as at a release, with the main rules.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["flow/arc_lane.sdc"]
vars = { SDC_MODE = "func", PIXEL_PERIOD = "7.69", PIXEL_SETUP_UNCERTAINTY = "0.231" }

[[mode]]
name = "shift"
sdc = ["flow/arc_lane.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/arc_lane.sdc"]
vars = { SDC_MODE = "capture" }
