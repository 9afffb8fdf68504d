#!/usr/bin/env python3
import argparse
import os

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
GRADES = {"118mhz": (8.47, 0.255), "130mhz": (7.69, 0.231)}
REFERENCES = {"slow": (2.300, 2.500), "fast": (0.900, 1.000)}
HOLD_UNCERTAINTY = 0.05

# PORTS
# name, direction, maximum delay, setup share at slow and at fast, hold share
PORTS = (
    ("in_valid", "input", 3.7, 2.5, 1.0, 0.5),
    ("halo_n_in[0]", "input", 3.8, 1.0, 0.6, 0.5),
    ("halo_s_in[0]", "input", 3.8, 1.0, 0.6, 0.5),
    ("out_valid", "output", 4.0, 1.5, 0.8, 0.4),
    ("halo_n_out[0]", "output", 3.8, 1.0, 0.6, 0.5),
    ("halo_s_out[0]", "output", 3.8, 1.0, 0.6, 0.5),
)
# Pins that the top ties, leaves open or holds, as the check's exclusions name them: lane, port, kind
UNTIMED = [(lane, "clk", "clock") for lane in LANES] + [(lane, "scan_en", "untimed") for lane in LANES] + \
    [(lane, "test_mode", "open") for lane in LANES] + [(lane, "edge_north", "untimed") for lane in LANES] + \
    [(lane, "edge_south", "untimed") for lane in LANES] + [("u_lane0", "halo_n_in[0]", "untimed"),
    ("u_lane0", "halo_n_out[0]", "untimed"), ("u_lane3", "halo_s_in[0]", "untimed"), ("u_lane3", "halo_s_out[0]", "untimed")]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--budget-ns", type=float, default=3.7, help="maximum input delay of in_valid at 130 MHz")
parser.add_argument("--unread", action="store_true", help="u_lane1's in_valid has no time at 118 MHz and fast")
parser.add_argument("--capture-reference", action="store_true",
                    help="u_lane2's out_valid fits its budget at 130 MHz and slow only with the reference taken as a "
                         "capture clock, early for setup and late for hold")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# LANE CONSTRAINTS
for grade, (period, uncertainty) in GRADES.items():
    with open(os.path.join(args.out, f"lane_func_{grade}.sdc"), "w") as handle:
        handle.write("# generated-by: a test case\ncurrent_design arc_lane\n")
        handle.write(f"create_clock -name pix_clk -period {period:.4f} [get_ports {{clk}}]\n")
        handle.write(f"set_clock_uncertainty -setup {uncertainty:.4f} pix_clk\n")
        handle.write(f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY:.4f} pix_clk\n")
        handle.write("set_propagated_clock [get_clocks {pix_clk}]\n")
        handle.write("set_case_analysis 0 [get_ports {scan_en}]\nset_case_analysis 0 [get_ports {test_mode}]\n")
        handle.write("set_timing_derate -early 0.9500\nset_timing_derate -late 1.0500\n")
        handle.write("set_max_fanout 8.0000 [current_design]\n")
        for port, direction, delay, *_ in PORTS:
            if (grade, port) == ("130mhz", "in_valid"):
                delay = args.budget_ns
            for side, value in (("min", 0.0), ("max", delay)):
                handle.write(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{pix_clk}}] -{side} -add_delay "
                             f"-reference_pin [get_pins {{arm_q[1]$_DFF_PN0_/CLK}}] [get_ports {{{port}}}]\n")
            handle.write(f"set_load -pin_load 0.0200 [get_ports {{{port}}}]\n")

# FLAT READINGS
# Each pin's time is written so that its share of the period is the one listed above.
untimed = {(lane, port): kind for lane, port, kind in UNTIMED}
for grade, (period, uncertainty) in GRADES.items():
    for corner, (early, late) in REFERENCES.items():
        with open(os.path.join(args.out, f"reading_{grade}_{corner}.tsv"), "w") as handle:
            handle.write(f"corner\t{corner}\n")
            for lane in LANES:
                handle.write(f"reference\t{lane}\t5042\t{early:.6f}\t{late:.6f}\n")
            for lane in LANES:
                for port in ("clk", "scan_en", "test_mode", "edge_north", "edge_south"):
                    handle.write(f"pin\t{lane}\t{port}\tinput\t{untimed[lane, port]}\t-\t-\t-\n")
                for port, direction, delay, setup_slow, setup_fast, hold in PORTS:
                    share = setup_slow if corner == "slow" else setup_fast
                    if (lane, port) in untimed or (args.unread and (lane, port, grade, corner) ==
                                                   ("u_lane1", "in_valid", "118mhz", "fast")):
                        handle.write(f"pin\t{lane}\t{port}\t{direction}\tuntimed\t-\t-\t-\n")
                        continue
                    if args.capture_reference and (lane, port, grade, corner) == ("u_lane2", "out_valid", "130mhz", "slow"):
                        # 50 ps over the budget at setup and under it at hold, and 150 ps inside it at both with the
                        # reference 200 ps the other way
                        share, hold = delay + 0.05, -0.05
                    if direction == "input":
                        setup_time, hold_time = late + share, early + hold
                    else:
                        setup_time = period + late - uncertainty - share
                        hold_time = early + HOLD_UNCERTAINTY - hold
                    handle.write(f"pin\t{lane}\t{port}\t{direction}\ttimed\t{setup_time:.6f}\t{hold_time:.6f}\t"
                                 f"{lane}/leaf_{port}\n")
                    for check, time in (("setup", setup_time), ("hold", hold_time)):
                        handle.write(f"path\t{lane}\t{port}\t{check}\tregister\tu_top/far_{port}/CLK\t{late:.6f}\t"
                                     f"0.500000\t0.100000\t-\t{time:.6f}\n")
            handle.write(f"end\t{len(LANES) * (5 + len(PORTS))}\n")
