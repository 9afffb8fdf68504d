import argparse
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--markers", required=True, help="report database of a run of the kit's deck")
parser.add_argument("--deck", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, default=20.0, help="um around each marker")
parser.add_argument("--edge", type=float, default=2.0, help="um band at the clip's edge whose markers are not counted")
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--deck-option", action="append", default=[], metavar="NAME=VALUE")
args = parser.parse_args()


def fail(message):
    print(f"extra_rules_clips: FAIL, {message}")
    sys.exit(1)


def clean(name):
    return name.strip("'")


def extent(item):
    box = db.DBox()
    for value in item.each_value():
        for kind in ("box", "polygon", "edge", "edge_pair", "path"):
            if getattr(value, f"is_{kind}")():
                box += getattr(value, kind)().bbox()
    return box


for path in (args.gds, args.markers, args.deck):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# MARKERS
source = rdb.ReportDatabase("source")
source.load(args.markers)
markers = []
for item in source.each_item():
    rule = clean(source.category_by_id(item.category_id()).name())
    box = extent(item)
    if box.empty():
        fail(f"a {rule} marker in {args.markers} has no shape")
    markers.append((rule, box))
rules = sorted({rule for rule, _ in markers})

# LAYOUT
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
os.makedirs(args.out, exist_ok=True)

# CLIPS
# Each clip is flattened, so the lane's shapes and the top's merge into one polygon set as on the die.
# A polygon cut by the clip's edge is smaller than on the die, so markers in the edge band are listed
# apart and never counted.
results = []
for number, (rule, box) in enumerate(markers, 1):
    name = f"clip_{number}"
    window = box.enlarged(args.margin, args.margin)
    clip_index = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
    clip = layout.cell(clip_index)
    clip.name = name
    clip.flatten(True)
    gds = os.path.join(args.out, f"{name}.gds")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    options.select_cell(clip_index)
    layout.write(gds, options)
    clip.delete()

    report = os.path.join(args.out, f"{name}.lyrdb")
    log = os.path.join(args.out, f"{name}.log")
    if os.path.exists(report):
        os.remove(report)
    command = [args.klayout, "-b", "-r", os.path.abspath(args.deck),
               "-rd", f"input={os.path.abspath(gds)}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"top_cell={name}", "-rd", f"topcell={name}", "-rd", f"log={os.path.abspath(log)}"]
    for option in args.deck_option:
        command += ["-rd", option]
    start = time.time()
    with open(os.path.join(args.out, f"{name}.out"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=args.out).returncode
    seconds = time.time() - start
    if status != 0 or not os.path.isfile(report):
        fail(f"the deck did not finish on {gds} (exit {status}, see {log})")

    counted, at_edge = {}, {}
    inner = window.enlarged(-args.edge, -args.edge)
    found = rdb.ReportDatabase("clip")
    found.load(report)
    for item in found.each_item():
        found_rule = clean(found.category_by_id(item.category_id()).name())
        spot = extent(item)
        tally = counted if inner.contains(spot.p1) and inner.contains(spot.p2) else at_edge
        tally[found_rule] = tally.get(found_rule, 0) + 1
    results.append((name, rule, box, seconds, counted, at_edge))

# TABLE
lines = [f"gds      {args.gds}", f"top      {args.top}", f"markers  {args.markers} ({len(markers)})",
         f"clip     {args.margin:g} um around each marker, flattened; edge band {args.edge:g} um", "",
         f"{'clip':8s} {'rule':8s} {'marker box (um)':44s} {'seconds':>7s}  "
         + "  ".join(f"{rule:>6s}" for rule in rules) + "  other rules (edge band)"]
failed = []
for name, rule, box, seconds, counted, at_edge in results:
    others = [f"{key} {value}" for key, value in sorted(counted.items()) if key not in rules]
    edges = [f"{key} {value}" for key, value in sorted(at_edge.items())]
    lines.append(f"{name:8s} {rule:8s} {str(box):44s} {seconds:7.1f}  "
                 + "  ".join(f"{counted.get(key, 0):6d}" for key in rules)
                 + f"  {', '.join(others) or '-'} ({', '.join(edges) or '-'})")
    if any(counted.get(key, 0) for key in rules):
        failed.append(name)
table = "\n".join(lines) + "\n"
with open(os.path.join(args.out, "clips.txt"), "w") as handle:
    handle.write(table)
print(table, end="")
if failed:
    fail(f"markers of {', '.join(rules)} on the merged layout in {' '.join(failed)}")
print(f"extra_rules_clips: PASS, {len(results)} clips without a marker of {', '.join(rules) or 'any rule'}")
