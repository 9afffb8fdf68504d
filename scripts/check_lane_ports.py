#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# EXCLUDED PINS
# Pins that the top ties, leaves open or holds constant in the functional mode. Each row must match a pin,
# and each pin it matches must carry no time at the ports' checks.
EXCLUDED = (
    ("u_lane0", "halo_n_in*", "tied to 0 by the top, since no lane lies north of u_lane0"),
    ("u_lane0", "halo_n_out*", "left open by the top, since no lane lies north of u_lane0"),
    ("u_lane3", "halo_s_in*", "tied to 0 by the top, since no lane lies south of u_lane3"),
    ("u_lane3", "halo_s_out*", "left open by the top, since no lane lies south of u_lane3"),
    ("*", "edge_north", "tied by the top, to 1 at u_lane0 and to 0 at the other lanes"),
    ("*", "edge_south", "tied by the top, to 1 at u_lane3 and to 0 at the other lanes"),
    ("*", "scan_en", "held at 0 by case analysis in the functional mode"),
    ("*", "test_mode", "held at 0 by case analysis in the functional mode"),
    ("*", "clk", "the lane's clock, whose arrival at the lane's registers is the reference of every other pin"),
)

# PORT GROUPS
# Rows of the summary, after the budgets of the lane port budgets note.
GROUPS = (
    ("in_*, cfg_write", ("in_*", "cfg_write")),
    ("rst_n", ("rst_n",)),
    ("cfg_address, cfg_wdata", ("cfg_address*", "cfg_wdata*")),
    ("cfg_rdata", ("cfg_rdata*",)),
    ("cfg_busy", ("cfg_busy",)),
    ("out_*", ("out_*",)),
    ("stat_*", ("stat_*",)),
    ("halo_n_in", ("halo_n_in*",)),
    ("halo_s_in", ("halo_s_in*",)),
    ("halo_n_out", ("halo_n_out*",)),
    ("halo_s_out", ("halo_s_out*",)),
    ("scan_in", ("scan_in*",)),
    ("scan_out", ("scan_out*",)),
)


def fail(message):
    print(f"check_lane_ports: FAIL, {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path).read().splitlines()


# LANE BUDGETS
# The plain SDC that the lane's constraints give at a grade. Every line must be one of these.
NUMBER = r"(-?[0-9.]+)"
DELAY = re.compile(r"set_(input|output)_delay " + NUMBER + r" -clock \[get_clocks \{pix_clk\}\] -(min|max) -add_delay"
                   r" -reference_pin \[get_pins \{[^}]+\}\] \[get_ports \{([^}]+)\}\]$")
CLOCK = re.compile(r"create_clock -name pix_clk -period " + NUMBER + r" \[get_ports \{clk\}\]$")
UNCERTAINTY = re.compile(r"set_clock_uncertainty -(setup|hold) " + NUMBER + r" pix_clk$")
OTHERS = re.compile(r"(current_design arc_lane|set_propagated_clock \[get_clocks \{pix_clk\}\]"
                    r"|set_case_analysis [01] \[get_ports \{(scan_en|test_mode)\}\]"
                    r"|set_timing_derate -(early|late) [0-9.]+|set_max_fanout [0-9.]+ \[current_design\]"
                    r"|set_driving_cell .*|set_load .*)$")


def lane_budgets(path):
    budgets = {}
    clock = {}
    for number, line in enumerate(read_lines(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found = DELAY.match(line)
        if found:
            direction, value, side, port = found.groups()
            budgets.setdefault(port, {"direction": direction})[side] = float(value)
            if budgets[port]["direction"] != direction:
                fail(f"{port} has input and output delays in {path}")
            continue
        found = CLOCK.match(line)
        if found:
            clock["period"] = float(found.group(1))
            continue
        found = UNCERTAINTY.match(line)
        if found:
            clock[found.group(1)] = float(found.group(2))
            continue
        if not OTHERS.match(line):
            fail(f"unparsed line {number} of {path}: {line}")
    for name in ("period", "setup", "hold"):
        if name not in clock:
            fail(f"{path} sets no {name} of pix_clk")
    for port, budget in budgets.items():
        if "min" not in budget or "max" not in budget:
            fail(f"{port} has no minimum or no maximum delay in {path}")
    return budgets, clock


# FLAT READINGS
def flat_reading(path):
    references = {}
    pins = {}
    paths = {}
    corner = None
    end = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if end is not None:
                raise ValueError
            if fields[0] == "end" and len(fields) == 2:
                end = int(fields[1])
            elif fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "reference" and len(fields) == 5:
                references[fields[1]] = {"count": int(fields[2]), "early": float(fields[3]), "late": float(fields[4])}
            elif fields[0] == "pin" and len(fields) == 8 and fields[4] in ("timed", "untimed", "open", "clock"):
                _, lane, port, direction, kind, setup, hold, leaves = fields
                pins[lane, port] = {"direction": direction, "kind": kind, "leaves": leaves,
                                    "setup": None if setup == "-" else float(setup),
                                    "hold": None if hold == "-" else float(hold)}
            elif (fields[0] == "path" and len(fields) == 11 and fields[3] in ("setup", "hold")
                  and fields[4] in ("register", "port")):
                _, lane, port, check, kind, far, clock, cell, wire, library, time = fields
                paths[lane, port, check] = {"kind": kind, "far": far, "clock": float(clock), "cell": float(cell),
                                            "wire": float(wire), "time": float(time),
                                            "library": None if library == "-" else float(library)}
            else:
                raise ValueError
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line}")
    if corner is None or not pins or end != len(pins):
        fail(f"{path} is incomplete: no corner, no pin or no end line that counts them")
    if sorted(references) != sorted(LANES) or sorted({lane for lane, _ in pins}) != sorted(LANES):
        fail(f"{path} does not read exactly the lanes {', '.join(LANES)}")
    return corner, references, pins, paths


def exclusion(lane, port):
    for row, (lanes, pattern, reason) in enumerate(EXCLUDED):
        if fnmatch.fnmatchcase(lane, lanes) and fnmatch.fnmatchcase(port, pattern):
            return row
    return None


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


# MARGINS
# An input's share of the period is its arrival after the reference. An output's is what the top's
# required time leaves of the period after the reference, which is the delay that the lane's constraints
# would have to set for the top's side to just fit. The margin is the budget less that share at setup,
# and the share less the budget at hold. The reference is taken late at setup and early at hold in both
# directions, as the sign-off's timer takes the clock at a port delay's reference pin.
def margins(pin, budget, reference, clock):
    if pin["direction"] == "input":
        setup_share = pin["setup"] - reference["late"]
        hold_share = pin["hold"] - reference["early"]
    else:
        setup_share = clock["period"] + reference["late"] - clock["setup"] - pin["setup"]
        hold_share = reference["early"] + clock["hold"] - pin["hold"]
    return setup_share, budget["max"] - setup_share, hold_share, hold_share - budget["min"]


parser = argparse.ArgumentParser()
parser.add_argument("--lane-sdc", action="append", required=True, metavar="GRADE=FILE",
                    help="the lane's plain SDC of a grade, whose port delays are the budgets")
parser.add_argument("--reading", action="append", required=True, metavar="GRADE:CORNER=FILE",
                    help="the flat reading of the lane pins at a grade and corner")
parser.add_argument("--report", required=True)
parser.add_argument("--pins", required=True, help="every pin's figures, one a line")
args = parser.parse_args()

sdc = {}
for entry in args.lane_sdc:
    grade, _, path = entry.partition("=")
    sdc[grade] = lane_budgets(path)

problems = []
outside = []
rows = []
worst = {}
behind = {}
figures = {}
matched = {}
counts = {"checked": 0, "excluded": 0}
means = {}
excluded = set()
for entry in args.reading:
    key, _, path = entry.partition("=")
    grade, _, corner = key.partition(":")
    if grade not in sdc or corner not in ("slow", "fast"):
        fail(f"reading {entry} names no known grade and corner")
    budgets, clock = sdc[grade]
    read_corner, references, pins, paths = flat_reading(path)
    if read_corner != corner:
        fail(f"{path} was read at {read_corner}, not {corner}")
    means[grade, corner] = references
    ports = {port for _, port in pins}
    for lane in LANES:
        missing = ports - {port for each, port in pins if each == lane}
        if missing:
            fail(f"{lane} lacks {len(missing)} pins that the other lanes have ({sorted(missing)[0]})")
    unknown = sorted(port for port in budgets if port not in ports)
    if unknown:
        fail(f"the lane's constraints set a delay on {unknown[0]}, which no lane pin has")
    for (lane, port), pin in sorted(pins.items()):
        name = f"{lane}/{port}"
        row = exclusion(lane, port)
        if row is not None:
            matched.setdefault(key, {}).setdefault(row, 0)
            matched[key][row] += 1
            counts["excluded"] += 1
            excluded.add((grade, corner, group_of(port), lane))
            if pin["setup"] is not None or pin["hold"] is not None:
                problems.append(f"{name} is excluded but is timed at {grade} {corner}")
            continue
        if pin["kind"] != "timed":
            problems.append(f"{name} is neither excluded nor read at {grade} {corner} ({pin['kind']})")
            continue
        budget = budgets.get(port)
        if budget is None or budget["direction"] != pin["direction"]:
            problems.append(f"{name} has no {pin['direction']} delay in the lane's constraints at {grade}")
            continue
        group = group_of(port)
        if group is None:
            problems.append(f"{name} is in no port group")
            continue
        counts["checked"] += 1
        setup_share, setup_margin, hold_share, hold_margin = margins(pin, budget, references[lane], clock)
        rows.append((grade, corner, lane, port, pin["direction"], pin["setup"], pin["hold"], setup_share,
                     budget["max"], setup_margin, hold_share, budget["min"], hold_margin))
        for check, margin in (("setup", setup_margin), ("hold", hold_margin)):
            cell = (grade, corner, group, lane, check)
            if cell not in worst or margin < worst[cell][0] or (margin == worst[cell][0] and (lane, port, check) in paths):
                worst[cell] = (margin, port)
                behind[cell] = paths.get((lane, port, check))
                figures[cell] = pin[check]
            if margin < 0:
                outside.append((grade, corner, group, f"{name} {check} at {grade} {corner}: {margin:+.3f} ns against its budget"))
    for row, (lanes, pattern, _) in enumerate(EXCLUDED):
        if row not in matched.get(key, {}):
            problems.append(f"exclusion {lanes} {pattern} matches no pin at {grade} {corner}")

# PATHS BEHIND THE WORST PINS
# The reading gives the path behind the worst pin of each bus, which must give the pin's own time.
for cell, (margin, port) in sorted(worst.items()):
    grade, corner, group, lane, check = cell
    path = behind[cell]
    if path is None:
        problems.append(f"{lane}/{port} has no {check} path in the reading at {grade} {corner}")
    elif abs(path["time"] - figures[cell]) > 0.0005:
        problems.append(f"the {check} path behind {lane}/{port} at {grade} {corner} gives {path['time']:.4f} ns "
                        f"at the pin, not its time of {figures[cell]:.4f} ns")


def far_end(path, reference, check):
    if path["kind"] == "port" and path["library"] is None:
        return f"port {path['far']}", f"arrives {path['clock']:.3f}", "-"
    clock = path["clock"] - reference["late" if check == "setup" else "early"]
    library = "-" if path["library"] is None else f"{path['library']:+.3f}"
    name = path["far"] if path["kind"] == "register" else f"port {path['far']}, reference"
    return name, f"{path['clock']:.3f} ({clock:+.3f})", library


# PIN FIGURES
with open(args.pins, "w") as handle:
    handle.write("grade\tcorner\tlane\tport\tdirection\tsetup_time\thold_time\tsetup_share\tbudget_max\t"
                 "setup_margin\thold_share\tbudget_min\thold_margin\n")
    for row in rows:
        handle.write("\t".join(f"{value:.4f}" if isinstance(value, float) else value for value in row) + "\n")

# SUMMARY
lines = []
readings = sorted({(grade, corner) for grade, corner, *_ in rows}, key=lambda item: (item[0], item[1] != "slow"))
for grade, corner in readings:
    lines.append(f"Margins against the lane's budgets at {grade}, {corner} corner, in ns "
                 "(setup / hold, worst pin of the group, and the pin checks outside the budget)")
    lines.append(f"{'group':24}" + "".join(f"{lane:>19}" for lane in LANES) + f"{'outside':>9}")
    references = means[grade, corner]
    lines.append(f"{'reference, early / late':24}" + "".join(
        f"{references[lane]['early']:.3f} / {references[lane]['late']:.3f}".rjust(19) for lane in LANES))
    for group, _ in GROUPS:
        cells = []
        for lane in LANES:
            setup = worst.get((grade, corner, group, lane, "setup"))
            hold = worst.get((grade, corner, group, lane, "hold"))
            if setup:
                cells.append(f"{setup[0]:+.3f} / {hold[0]:+.3f}")
            else:
                cells.append("excluded" if (grade, corner, group, lane) in excluded else "no pin")
        count = sum(1 for item in outside if item[:3] == (grade, corner, group))
        lines.append(f"{group:24}" + "".join(f"{cell:>19}" for cell in cells) + f"{count:>9}")
    for check in ("setup", "hold"):
        margin, port, lane = min((worst[cell][0], worst[cell][1], cell[3]) for cell in worst
                                 if cell[:2] == (grade, corner) and cell[4] == check)
        lines.append(f"worst {check}: {lane}/{port} {margin:+.3f} ns")
    lines.append("")
lines.append("Groups outside the budget: the worst pin and the top's side of its path, in ns. The far end is the top's")
lines.append("register (its clock pin for an input, its data pin for an output) or port, with its clock arrival or the")
lines.append("reference latency of the port's delay, and in parentheses that arrival less the lane's reference.")
lines.append("Library is the setup or hold time of the top's register, or the output delay of the top's port.")
lines.append(f"{'reading':14}{'lane':9}{'group':24}{'check':7}{'pin':18}{'margin':>8}  {'far end':54}"
             f"{'clock':>17}{'cell':>8}{'wire':>8}{'library':>9}")
for cell, (margin, port) in sorted(worst.items(), key=lambda item: (item[0][0], item[0][1] != "slow", item[0][2:])):
    grade, corner, group, lane, check = cell
    path = behind[cell]
    if margin >= 0 or path is None:
        continue
    name, clock, library = far_end(path, means[grade, corner][lane], check)
    lines.append(f"{grade + ' ' + corner:14}{lane:9}{group:24}{check:7}{port:18}{margin:+8.3f}  {name:54}"
                 f"{clock:>17}{path['cell']:8.3f}{path['wire']:8.3f}{library:>9}")
lines.append("")
lines.append("Excluded pins (pins matched at each reading)")
first = matched.get(args.reading[0].partition("=")[0], {})
for row, (lanes, pattern, reason) in enumerate(EXCLUDED):
    lines.append(f"{lanes:8} {pattern:12} {first.get(row, 0):>4}  {reason}")
lines.append("")
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

for problem in problems[:20]:
    print(f"check_lane_ports: {problem}")
for item in outside[:20]:
    print(f"check_lane_ports: {item[3]}")
if problems or outside:
    fail(f"pin checks outside their budgets: {len(outside)}, other problems: {len(problems)}, in {len(args.reading)} readings")
setup = min(row[9] for row in rows)
hold = min(row[12] for row in rows)
print(f"check_lane_ports: PASS, {counts['checked']} pin readings within their budgets and {counts['excluded']} excluded "
      f"in {len(args.reading)} readings, worst setup margin {setup:+.3f} ns, hold {hold:+.3f} ns")
