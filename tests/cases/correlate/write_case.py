#!/usr/bin/env python3
import argparse
import os

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
CHECKS = (("setup", "slow", "slow_1p08V_125C", "max", 0.140), ("hold", "fast", "fast_1p32V_m40C", "min", 0.060))
LANE_START = "slot[1][40]$_DFF_PN0_/Q"
LANE_END = "slot[2][51]$_DFF_PN0_/SCD"

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--offset-ps", type=float, required=True,
                    help="added to the flat reading of u_lane2's register hold path")
args = parser.parse_args()

# SIGN-OFF FACTS AND REPORTS
# The lane's worst endpoint at each check starts at a port, 100 ps under its worst register path, so a
# script that took it would read every lane line 100 ps off.
for check, _, corner, side, slack in CHECKS:
    folder = os.path.join(args.out, "signoff", "arc_lane", "timing", "func", corner)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "sta.tsv"), "w") as handle:
        handle.write("port\thalo_n_in[21]\tinput\t0\t0\t0\tbuffer input5353/A\n")
        handle.write(f"slack\t{side}\t{check}\t0\t{slack - 0.100:.6f}\tu_window.halo_n_q[21]$_DFF_PN0_/D\thalo_n_in[21]\n")
        handle.write(f"slack\t{side}\t{check}\t0\t{slack:.6f}\t{LANE_END}\t{LANE_START}\n")
        handle.write(f"slack\t{side}\toutput {check}\t1\t{slack - 0.050:.6f}\tcfg_busy\tpending$_DFF_PN0_/Q\n")
    folder = os.path.join(args.out, "signoff", "mekong_arc", "timing", "func", corner)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{check}.rpt"), "w") as handle:
        handle.write("Startpoint: mekong_arc_start (rising edge-triggered flip-flop)\n")
        handle.write("Endpoint: mekong_arc_end (rising edge-triggered flip-flop)\n")
        handle.write(f"                                  {slack:.3f}   slack (MET)\n")

# FLOW AND FLAT READINGS
results = os.path.join(args.out, "out")
os.makedirs(results, exist_ok=True)
with open(os.path.join(results, "flow_arc_lane.txt"), "w") as handle:
    for check, corner, _, _, slack in CHECKS:
        handle.write(f"same {check} {corner} arc_lane - {slack:.4f} {LANE_START} {LANE_END}\n")
        handle.write(f"own_register {check} {corner} arc_lane - {slack:.4f} {LANE_START} {LANE_END}\n")
        handle.write(f"own {check} {corner} all - {slack - 0.100:.4f} halo_n_in[21] u_window.halo_n_q[21]$_DFF_PN0_/D\n")
with open(os.path.join(results, "flow_mekong_arc.txt"), "w") as handle:
    for check, corner, _, _, slack in CHECKS:
        handle.write(f"same {check} {corner} mekong_arc - {slack:.4f} mekong_arc_start mekong_arc_end\n")
        handle.write(f"own {check} {corner} all - {slack:.4f} mekong_arc_start mekong_arc_end\n")
with open(os.path.join(results, "flat.txt"), "w") as handle:
    for check, corner, _, _, slack in CHECKS:
        for lane in LANES:
            offset = args.offset_ps / 1000 if (lane, check) == ("u_lane2", "hold") else 0.0
            handle.write(f"same {check} {corner} arc_lane {lane} {slack + offset:.4f} {lane}/{LANE_START} {lane}/{LANE_END}\n")
            handle.write(f"own_register {check} {corner} arc_lane {lane} {slack + offset:.4f} "
                         f"{lane}/{LANE_START} {lane}/{LANE_END}\n")
        handle.write(f"same {check} {corner} mekong_arc - {slack:.4f} mekong_arc_start mekong_arc_end\n")
        handle.write(f"own {check} {corner} all - {slack:.4f} mekong_arc_start mekong_arc_end\n")
