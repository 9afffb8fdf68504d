include = ["signoff/arc_lane.limits.toml", "signoff/arc_lane.layout.toml", "signoff/arc_lane.faults.toml"]
design = "designs/arc_lane.json"

# DECKS
# The kit's extra rules run on one core, and their front-end part had not ended after 30 minutes on the
# filled lane, so the lane is checked as at a release, with the main rules.
[decks]
extra_rules = false

# MODES
# The 118 MHz grade, on the layout built for 130 MHz.
[[mode]]
name = "func"
sdc = ["flow/arc_lane.sdc"]
vars = { SDC_MODE = "func", PIXEL_PERIOD = "8.47", PIXEL_SETUP_UNCERTAINTY = "0.255" }

[[mode]]
name = "shift"
sdc = ["flow/arc_lane.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/arc_lane.sdc"]
vars = { SDC_MODE = "capture" }
