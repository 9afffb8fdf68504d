#!/usr/bin/env python3
import argparse
import os
import re
import sys

LEVELS = ("arc_lane", "mekong_arc")
CHECKS = (("setup", "slow", "slow_1p08V_125C"), ("hold", "fast", "fast_1p32V_m40C"))
LIMIT_PS = 20


def fail(message):
    sys.exit(f"correlate_timing: {message}")


def worst_path(report):
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    text = open(report).read()
    paths = text.split("Startpoint: ")[1:]
    if not paths:
        fail(f"{report} holds no path")
    worst = None
    for path in paths:
        start = path.split()[0]
        end = re.search(r"Endpoint: (\S+)", path)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path)
        if not end or not slack:
            fail(f"unreadable path in {report}")
        if worst is None or float(slack.group(1)) < worst[2]:
            worst = (start, end.group(1), float(slack.group(1)))
    return worst


def signoff_paths(folder, suffix):
    paths = {}
    for level in LEVELS:
        for check, corner, name in CHECKS:
            report = os.path.join(folder, level + suffix, "timing", "func", name, f"{check}.rpt")
            paths[level, check] = worst_path(report)
    return paths


def read_results(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    same, own = {}, {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            fail(f"unreadable line in {path}: {line.strip()}")
        kind, check, corner, level, slack, start, end = fields
        (same if kind == "same" else own)[level, check] = (float(slack), start, end)
    return same, own


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of the sign-off's run folders")
parser.add_argument("--out", required=True)
parser.add_argument("--stage", choices=("paths", "table"), required=True)
parser.add_argument("--grade", choices=("118mhz", "130mhz"), required=True,
                    help="the grade whose sign-off runs are read (arc_lane or arc_lane_130mhz, and so on)")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
paths = signoff_paths(args.signoff, "" if args.grade == "118mhz" else "_" + args.grade)

# PATH LISTS
if args.stage == "paths":
    for level in LEVELS:
        with open(os.path.join(args.out, f"paths_{level}.txt"), "w") as handle:
            for check, corner, _ in CHECKS:
                start, end, _ = paths[level, check]
                handle.write(f"{check} {corner} {level} {start} {end}\n")
    with open(os.path.join(args.out, "paths_flat.txt"), "w") as handle:
        handle.write(open(os.path.join(args.out, "paths_arc_lane.txt")).read())
        handle.write(open(os.path.join(args.out, "paths_mekong_arc.txt")).read())
    sys.exit(0)

# TABLE
flow = {}
for level in LEVELS:
    same, own = read_results(os.path.join(args.out, f"flow_{level}.txt"))
    flow.update({key: value for key, value in same.items() if key[0] == level})
    flow.update({("own", level, check): value for (_, check), value in own.items()})
flat_same, flat_own = read_results(os.path.join(args.out, "flat.txt"))

lines = [".. list-table::", "   :header-rows: 1", "",
         "   * - level", "     - check", "     - path (start, end)", "     - flow's final report (ns)",
         "     - flat timing (ns)", "     - sign-off (ns)"]
notes = []
for level in LEVELS:
    for check, corner, _ in CHECKS:
        start, end, signoff = paths[level, check]
        flow_slack = flow[level, check][0]
        flat_slack = flat_same[level, check][0]
        lines += [f"   * - {level}", f"     - {check}, {corner}", f"     - ``{start}``, ``{end}``",
                  f"     - {flow_slack:+.3f}", f"     - {flat_slack:+.3f}", f"     - {signoff:+.3f}"]
        for name, value in (("flow", flow_slack), ("flat", flat_slack)):
            difference = 1000 * (value - signoff)
            if abs(difference) > LIMIT_PS:
                notes.append(f"{level} {check}: {name} reads {difference:+.0f} ps against the sign-off")
lines.append("")
lines.append("Each reading's own worst path:")
lines.append("")
for level in LEVELS:
    for check, corner, _ in CHECKS:
        slack, start, end = flow["own", level, check]
        lines.append(f"- flow, {level}, {check} at {corner}: {slack:+.3f} ns, ``{start}`` to ``{end}``")
for check, corner, _ in CHECKS:
    slack, start, end = flat_own["all", check]
    lines.append(f"- flat, die, {check} at {corner}: {slack:+.3f} ns, ``{start}`` to ``{end}``")
lines.append("")
lines += [f"- over {LIMIT_PS} ps: {note}" for note in notes] or [f"- no difference over {LIMIT_PS} ps"]
with open(os.path.join(args.out, "table.rst"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if notes:
    fail(f"FAIL, {len(notes)} of {2 * len(LEVELS) * len(CHECKS)} readings over {LIMIT_PS} ps from the sign-off")
print(f"correlate_timing: PASS, every reading within {LIMIT_PS} ps of the sign-off")
