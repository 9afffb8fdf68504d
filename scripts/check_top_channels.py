#!/usr/bin/env python3
import argparse
import re
import sys

ALLOWED = re.compile(r"^sg13g2_(buf|inv|dlygate|antenna|fill|decap)")


def fail(message):
    sys.exit(f"check_top_channels: FAIL, {message}")


parser = argparse.ArgumentParser(description="No logic but repeaters, clock buffers, diodes, fill and decap between the lanes.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="LEF with the lane's size")
parser.add_argument("--block", default="arc_lane")
parser.add_argument("--lanes", type=int, default=4)
args = parser.parse_args()

size = None
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(rf"MACRO\s+{args.block}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if found:
        size = float(found.group(1)), float(found.group(2))
if size is None:
    fail(f"no LEF gives the size of {args.block}")

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
if not units or not components:
    fail(f"{args.def_file} has no units or no components section")
units = int(units.group(1))

lanes = []
cells = []
for entry in components.group(1).split(";"):
    entry = entry.strip()
    if not entry:
        continue
    found = re.match(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
    if not found:
        if "UNPLACED" in entry:
            fail(f"unplaced component: {entry.split()[1]}")
        fail(f"unreadable component: {entry[:80]}")
    name, master, _, x, y = found.groups()
    if master == args.block:
        lanes.append((int(x) / units, int(y) / units))
    else:
        cells.append((name, master, int(x) / units, int(y) / units))
if len(lanes) != args.lanes:
    fail(f"{len(lanes)} instances of {args.block}, expected {args.lanes}")

lanes.sort(key=lambda lane: lane[1])
channels = []
for lower, upper in zip(lanes, lanes[1:]):
    channels.append((lower[0], lower[1] + size[1], lower[0] + size[0], upper[1]))

inside = []
counts = [0] * len(channels)
for name, master, x, y in cells:
    for index, (x0, y0, x1, y1) in enumerate(channels):
        if x0 <= x < x1 and y0 <= y < y1:
            counts[index] += 1
            if name.startswith("spare_") or not ALLOWED.match(master):
                inside.append((name, master, x, y))
            break

for index, (x0, y0, x1, y1) in enumerate(channels):
    print(f"channel {index}: x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f} um, {counts[index]} cells")
for name, master, x, y in inside[:20]:
    print(f"  {name} ({master}) at {x:.1f} {y:.1f}")
if inside:
    fail(f"{len(inside)} cells of other logic between the lanes")
print(f"check_top_channels: PASS, {sum(counts)} cells between the lanes, every one a repeater, clock buffer, diode, fill or decap")
