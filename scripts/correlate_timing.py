#!/usr/bin/env python3
import argparse
import os
import re
import sys

LEVELS = ("arc_lane", "mekong_arc")
CHECKS = (("setup", "slow", "slow_1p08V_125C"), ("hold", "fast", "fast_1p32V_m40C"))
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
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


# The sign-off's reports hold five paths a group, mostly the lane's port paths, but its timing facts
# (sta.tsv) give every endpoint's worst slack with the start of that path. A register path is one whose
# start is no port of the lane and whose end is a register's setup or hold pin.
def worst_register_path(facts, check):
    if not os.path.isfile(facts):
        fail(f"{facts} is missing")
    side = "max" if check == "setup" else "min"
    ports = set()
    rows = []
    for number, line in enumerate(open(facts), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            if len(fields) < 3:
                fail(f"unreadable port line {number} in {facts}")
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"unreadable slack line {number} in {facts}")
            _, path_side, role, at_port, slack, end, start = fields
            if path_side == side and role == check and at_port == "0":
                try:
                    rows.append((float(slack), start, end))
                except ValueError:
                    fail(f"unreadable slack line {number} in {facts}")
    if not ports or not rows:
        fail(f"{facts} lists no port or no {check} endpoint")
    inner = [row for row in rows if row[1] not in ports]
    if not inner:
        fail(f"{facts} has no {check} endpoint reached from a register")
    slack, start, end = min(inner)
    return start, end, slack


def signoff_paths(folder, suffix):
    paths = {}
    for check, corner, name in CHECKS:
        timing = os.path.join(folder, "arc_lane" + suffix, "timing", "func", name)
        paths["arc_lane", check] = worst_register_path(os.path.join(timing, "sta.tsv"), check)
        report = os.path.join(folder, "mekong_arc" + suffix, "timing", "func", name, f"{check}.rpt")
        paths["mekong_arc", check] = worst_path(report)
    return paths


def read_results(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    results = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 8 or fields[0] not in ("same", "own", "own_register"):
            fail(f"unreadable line in {path}: {line.strip()}")
        kind, check, corner, level, instance, slack, start, end = fields
        results[kind, level, instance, check] = (float(slack), start, end)
    return results


def reading(results, key, path):
    if key not in results:
        fail(f"{path} has no line for {' '.join(key)}")
    return results[key]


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
    for level, kind in (("arc_lane", "register"), ("mekong_arc", "worst")):
        with open(os.path.join(args.out, f"paths_{level}.txt"), "w") as handle:
            for check, corner, _ in CHECKS:
                start, end, _ = paths[level, check]
                handle.write(f"{check} {corner} {level} {kind} {start} {end}\n")
    with open(os.path.join(args.out, "paths_flat.txt"), "w") as handle:
        handle.write(open(os.path.join(args.out, "paths_arc_lane.txt")).read())
        handle.write(open(os.path.join(args.out, "paths_mekong_arc.txt")).read())
    sys.exit(0)

# TABLE
results = {}
for level in LEVELS:
    name = os.path.join(args.out, f"flow_{level}.txt")
    results["flow", level] = (read_results(name), name)
name = os.path.join(args.out, "flat.txt")
results["flat"] = (read_results(name), name)

readings = []
for level in LEVELS:
    for check, corner, _ in CHECKS:
        flow, flow_name = results["flow", level]
        readings.append((level, check, "flow's final report", reading(flow, ("same", level, "-", check), flow_name)))
        flat, flat_name = results["flat"]
        for instance in (LANES if level == "arc_lane" else ("-",)):
            label = "flat timing" + (f", {instance}" if instance != "-" else "")
            readings.append((level, check, label, reading(flat, ("same", level, instance, check), flat_name)))

lines = [".. list-table::", "   :header-rows: 1", "",
         "   * - level", "     - check", "     - path (start, end)", "     - sign-off (ns)",
         "     - reading", "     - slack (ns)", "     - difference (ps)"]
notes = []
for level, check, label, (slack, _, _) in readings:
    start, end, signoff = paths[level, check]
    corner = dict((name, corner) for name, corner, _ in CHECKS)[check]
    kind = "register path" if level == "arc_lane" else "worst path"
    difference = round(1000 * (slack - signoff), 1) + 0.0
    lines += [f"   * - {level}", f"     - {check}, {corner}, {kind}", f"     - ``{start}``, ``{end}``",
              f"     - {signoff:+.3f}", f"     - {label}", f"     - {slack:+.3f}", f"     - {difference:+.1f}"]
    if abs(difference) > LIMIT_PS:
        notes.append(f"{level} {check}: {label} reads {difference:+.1f} ps against the sign-off")
lines.append("")
lines.append("Each reading's own worst path:")
lines.append("")
flow_lane, _ = results["flow", "arc_lane"]
flow_top, _ = results["flow", "mekong_arc"]
flat, _ = results["flat"]
for check, corner, _ in CHECKS:
    for label, table, level, instance, kind in (
            ("flow, arc_lane", flow_lane, "all", "-", "own"),
            ("flow, arc_lane, between registers", flow_lane, "arc_lane", "-", "own_register"),
            ("flow, mekong_arc", flow_top, "all", "-", "own"),
            ("flat, die", flat, "all", "-", "own")) + tuple(
            (f"flat, {lane}, between registers", flat, "arc_lane", lane, "own_register") for lane in LANES):
        slack, start, end = reading(table, (kind, level, instance, check), label)
        lines.append(f"- {label}, {check} at {corner}: {slack:+.3f} ns, ``{start}`` to ``{end}``")
lines.append("")
lines += [f"- over {LIMIT_PS} ps: {note}" for note in notes] or [f"- no difference over {LIMIT_PS} ps"]
with open(os.path.join(args.out, "table.rst"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if notes:
    fail(f"FAIL, {len(notes)} of {len(readings)} readings over {LIMIT_PS} ps from the sign-off")
print(f"correlate_timing: PASS, every reading within {LIMIT_PS} ps of the sign-off")
