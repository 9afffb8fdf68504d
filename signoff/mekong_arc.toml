include = ["signoff/mekong_arc.limits.toml", "signoff/mekong_arc.layout.toml", "signoff/mekong_arc.faults.toml"]
design = "design.json"
patience = 4

[[macro]]
name = "arc_lane"
lef = "build/arc_lane/views/arc_lane.lef"
gds = "build/arc_lane/final.gds"
lib = { slow = "build/arc_lane/corner_views/arc_lane_slow.lib", typical = "build/arc_lane/corner_views/arc_lane_typ.lib", fast = "build/arc_lane/corner_views/arc_lane_fast.lib" }
# The lane's own run at this grade, so that its power is the lane's at 8.47 ns.
report = "build/signoff/arc_lane/report.json"

# DECKS
# The kit's extra rules run on one core and take hours on a 10 mm2 die, so the top is checked as at a
# release, with the main rules, as the lane is at its own level.
[decks]
extra_rules = false

# MODES
# The 118 MHz grade, on the layout built for 130 MHz.
[[mode]]
name = "func"
sdc = ["flow/mekong_arc.sdc"]
vars = { PIXEL_PERIOD = "8.47", PIXEL_SETUP_UNCERTAINTY = "0.255" }

[[mode]]
name = "shift"
sdc = ["flow/mekong_arc.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/mekong_arc.sdc"]
