#!/usr/bin/env python3
import argparse
import os

LEVELS = ("arc_lane", "mekong_arc")
CHECKS = (("setup", "slow", "slow_1p08V_125C", 0.140), ("hold", "fast", "fast_1p32V_m40C", 0.060))

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--offset-ps", type=float, required=True, help="added to the flow's reading of the top's hold path")
args = parser.parse_args()

# SIGN-OFF REPORTS
for level in LEVELS:
    for check, _, corner, slack in CHECKS:
        folder = os.path.join(args.out, "signoff", level, "timing", "func", corner)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, f"{check}.rpt"), "w") as handle:
            handle.write(f"Startpoint: {level}_start (rising edge-triggered flip-flop)\n")
            handle.write(f"Endpoint: {level}_end (rising edge-triggered flip-flop)\n")
            handle.write(f"                                  {slack:.3f}   slack (MET)\n")

# FLOW AND FLAT READINGS
results = os.path.join(args.out, "out")
os.makedirs(results, exist_ok=True)
for level in LEVELS:
    with open(os.path.join(results, f"flow_{level}.txt"), "w") as handle:
        for check, corner, _, slack in CHECKS:
            offset = args.offset_ps / 1000 if (level, check) == ("mekong_arc", "hold") else 0.0
            handle.write(f"same {check} {corner} {level} {slack + offset:.3f} {level}_start {level}_end\n")
            handle.write(f"own {check} {corner} all {slack + offset:.3f} {level}_start {level}_end\n")
with open(os.path.join(results, "flat.txt"), "w") as handle:
    for level in LEVELS:
        for check, corner, _, slack in CHECKS:
            handle.write(f"same {check} {corner} {level} {slack:.3f} {level}_start {level}_end\n")
    for check, corner, _, slack in CHECKS:
        handle.write(f"own {check} {corner} all {slack:.3f} arc_lane_start arc_lane_end\n")
