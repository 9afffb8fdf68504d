#!/usr/bin/env python3
"""Power window of the workload run, in ns, from the run itself.

Builds the bench with the RTL and a probe bound into it (probe.sv) that prints the time of each
stimulus edge, runs the workload at each pixel period, and takes from the bench's own report the
sustained window ('sustained window: N clocks from line F') and the latency L. The window is the span
in which every pipeline stage holds a line of that sustained stream: from the edge at which line F's
result leaves (edge F + L) to the edge at which line F + N - 1, the last of the stream, enters.

With --config, each configuration's power.from_ns and power.to_ns must equal the derived times to the
ps, or the script fails.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def fail(message):
    print(f"power_window: FAIL, {message}")
    sys.exit(1)


def build(out, platform, sram):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = design["files"] + design["bench"]["files"]
    models = [os.path.join(platform, "verilog", "sg13g2_stdcell.v"),
              os.path.join(platform, "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
              os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--binary", "--top-module", "arc_tb", "--Mdir", os.path.join(out, "obj"),
               "-o", "bench", "-j", "4", "-Itb", "-Irtl", *models, *files, os.path.join(HERE, "probe.sv")]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not build, see {out}/build.log")


def derive(out, period):
    log_path = os.path.join(out, f"workload_{period}.log")
    with open(log_path, "w") as log:
        subprocess.run([os.path.join(out, "obj", "bench"), "+test=workload", f"+period_ns={period}"],
                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    edges = {}
    sustained = latency = None
    passed = False
    for line in open(log_path):
        m = re.match(r"power_window edge (-?\d+) at ([\d.]+) ns", line)
        if m:
            edges[int(m.group(1))] = float(m.group(2))
            continue
        m = re.match(r"sustained window: (\d+) clocks from line (\d+)", line)
        if m:
            sustained = (int(m.group(1)), int(m.group(2)))
        m = re.match(r"FIGURE latency_cycles (\d+)", line)
        if m:
            latency = int(m.group(1))
        if line.startswith("BENCH PASS"):
            passed = True
    if sustained is None or latency is None:
        fail(f"{log_path} has no sustained window or latency")
    if not passed:
        fail(f"the workload run at {period} ns did not pass, see {log_path}")
    length, first = sustained
    start, end = first + latency, first + length - 1
    if start not in edges or end not in edges:
        fail(f"{log_path} has no time for edge {start} or {end}")
    return {"period_ns": period, "first_line": first, "lines": length, "latency": latency,
            "from_edge": start, "to_edge": end, "from_ns": round(edges[start], 3), "to_ns": round(edges[end], 3)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", help="the kit's platform folder of the flow")
    parser.add_argument("--sram", help="the kit's folder of memory models")
    parser.add_argument("--period", action="append", type=float, required=True)
    parser.add_argument("--config", action="append", default=[], help="PERIOD=signoff/NAME.toml")
    parser.add_argument("--derived", help="window.json of an earlier run, instead of running the bench")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    windows = {}
    if args.derived:
        try:
            windows = {float(period): w for period, w in json.load(open(args.derived)).items()}
        except (OSError, ValueError) as error:
            fail(f"cannot read {args.derived}: {error}")
    else:
        build(args.out, args.platform, args.sram)
    for period in args.period:
        if not args.derived:
            windows[period] = derive(args.out, period)
        if period not in windows:
            fail(f"{args.derived} has no window at {period} ns")
        w = windows[period]
        print(f"power_window: at {period} ns, lines {w['first_line']} to {w['first_line'] + w['lines'] - 1}, "
              f"latency {w['latency']}: edges {w['from_edge']} to {w['to_edge']}, "
              f"from_ns = {w['from_ns']:.3f}, to_ns = {w['to_ns']:.3f} "
              f"({w['to_edge'] - w['from_edge']} clocks)")
    if not args.derived:
        json.dump(windows, open(os.path.join(args.out, "window.json"), "w"), indent=1)
    bad = 0
    for item in args.config:
        period, path = item.split("=", 1)
        w = windows.get(float(period))
        if w is None:
            fail(f"no window derived at {period} ns for {path}")
        try:
            config = tomllib.load(open(os.path.join(ROOT, path), "rb"))
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        power = config.get("power", {})
        for key in ("from_ns", "to_ns"):
            got = power.get(key)
            if not isinstance(got, (int, float)) or abs(got - w[key]) > 0.0005:
                print(f"power_window: {path}: power.{key} is {got}, the run gives {w[key]:.3f}")
                bad += 1
    if bad:
        fail(f"{bad} configured window times differ from the run")
    print(f"power_window: PASS, {len(args.config)} configurations checked")


if __name__ == "__main__":
    main()
