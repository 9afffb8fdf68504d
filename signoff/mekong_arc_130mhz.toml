include = ["signoff/mekong_arc_130mhz.limits.toml", "signoff/mekong_arc.layout.toml"]
design = "designs/mekong_arc_130mhz.json"
patience = 4

# The lane's own run at this grade, on the same lane layout.
[[macro]]
name = "arc_lane"
lef = "build/arc_lane/views/arc_lane.lef"
gds = "build/arc_lane/final.gds"
lib = { slow = "build/arc_lane/corner_views/arc_lane_slow.lib", typical = "build/arc_lane/corner_views/arc_lane_typ.lib", fast = "build/arc_lane/corner_views/arc_lane_fast.lib" }
report = "build/signoff/arc_lane_130mhz/report.json"

# POWER WINDOW
# The full-line-rate part of the workload run at 7.69 ns. The bench reports its sustained stream as
# stimulus lines 4 to 2579, and every pipeline stage holds one of them from edge 18, when line 4's
# result leaves after the latency of 14, to edge 2579, when line 2579 enters (2,561 clocks).
# make power-window derives these times from the run and fails if they differ.
[power]
from_ns = 13153.745
to_ns = 32847.835

# DECKS
# The kit's extra rules run on one core and take hours on a 10 mm2 die, so the top is checked as at a
# release, with the main rules, as the lane is at its own level.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["flow/mekong_arc.sdc"]
vars = { PIXEL_PERIOD = "7.69", PIXEL_SETUP_UNCERTAINTY = "0.231" }

[[mode]]
name = "shift"
sdc = ["flow/mekong_arc.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/mekong_arc.sdc"]
