"""The kit's DRC decks where the top's shapes meet the shapes inside a hardened block.

The top's sign-off takes each lane as a black box and keeps only the lanes' drawn metal near the top's
shapes, not their fill, so a rule between a lane's fill and the top's metal is not measured there. This
check cuts windows out of the top's GDS, flattens each so that the lanes' shapes and the top's form one
layout as on the die, and runs the kit's main deck and its extra (maximal) deck on each:

- band windows across every side of every lane outline, all layers;
- one window of the whole die on TopMetal1, TopVia2 and TopMetal2 alone, the only layers that the top
  draws over the lanes (its straps and their vias over the lanes' supply pins) beside the lanes' own.

A polygon cut by a window's edge is smaller than on the die, so markers in a band at each window's edge are
listed apart and not counted; the windows overlap so that every place near an outline lies inside the band
of one window. Every other marker fails the check, as does a deck that does not run to its end.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True, help="cell name of the hardened block")
parser.add_argument("--deck", action="append", required=True, metavar="NAME=PATH")
parser.add_argument("--deck-option", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("--out", required=True)
parser.add_argument("--band", type=float, default=12.0, help="um on each side of an outline")
parser.add_argument("--length", type=float, default=400.0, help="um, longest band window along an outline")
parser.add_argument("--edge", type=float, default=2.0, help="um band at a window's edge whose markers are not counted")
parser.add_argument("--top-layers", default="126,133,134", help="GDS layer numbers of the whole-die window")
parser.add_argument("--kit-macro", default="", help="name prefix of the kit's macros, whose own shapes are not judged")
parser.add_argument("--kit-macro-rules", default=r"_Offgrid$", help="regular expression of the rules that a kit macro's own shapes break")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--klayout", default="klayout")
args = parser.parse_args()

# A deck that ran to its end says so in its log.
FINISHED = re.compile(r"(tables '[\w ]+'|maximum ruleSet) completed")


def fail(message):
    print(f"check_interface_drc: FAIL, {message}")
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


decks = {}
for entry in args.deck:
    name, _, path = entry.partition("=")
    if not name or not os.path.isfile(path):
        fail(f"deck {entry} is missing")
    decks[name] = os.path.abspath(path)
if not os.path.isfile(args.gds):
    fail(f"{args.gds} is missing")

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
outlines = [instance.dbbox() for instance in top.each_inst() if instance.cell.name == args.block]
if not outlines:
    fail(f"{args.top} places no {args.block}")
os.makedirs(args.out, exist_ok=True)

# KIT MACROS
# The kit's memories are taken as right by the sign-off, which checks only what lies near them. Their own
# layout holds shapes that the decks flag once flattened (Metal1 pin corners 1 nm off the grid), so markers
# of those rules alone (the off-grid rules) that lie wholly inside a kit macro's outline are listed apart and
# not counted. Every other rule counts inside a macro's outline too, since the lanes' TopMetal2 fill and the
# top's straps lie over the memories.
macro_boxes = []
if args.kit_macro:
    macro_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(args.kit_macro)
                   and not any(layout.cell(parent).name.startswith(args.kit_macro) for parent in cell.each_parent_cell())]
    if not macro_cells:
        fail(f"{args.top} holds no cell named {args.kit_macro}*")
    found_macros = top.begin_instances_rec()
    found_macros.targets = macro_cells
    while not found_macros.at_end():
        macro_boxes.append(found_macros.inst_cell().dbbox().transformed(found_macros.dtrans() * found_macros.inst_dtrans()))
        found_macros.next()


def in_macro(rule, spot):
    if not re.search(args.kit_macro_rules, rule):
        return False
    return any(box.contains(spot.p1) and box.contains(spot.p2) for box in macro_boxes)


# WINDOWS
# Each side of an outline gets windows 2 x band across and at most `length` along it. Neighbours overlap by
# twice the edge band, and the end windows reach a band beyond the corner, so every point within
# band - edge of the outline lies inside the counted part of a window.
band, edge = args.band, args.edge
windows = []
for number, outline in enumerate(outlines):
    sides = {
        "south": (outline.left - band, outline.right + band, outline.bottom, True),
        "north": (outline.left - band, outline.right + band, outline.top, True),
        "west": (outline.bottom - band, outline.top + band, outline.left, False),
        "east": (outline.bottom - band, outline.top + band, outline.right, False),
    }
    for side, (low, high, at, along_x) in sides.items():
        count = max(1, int(-(-(high - low) // args.length)))
        step = (high - low) / count
        for index in range(count):
            start = max(low, low + index * step - edge)
            end = min(high, low + (index + 1) * step + edge)
            if along_x:
                box = db.DBox(start, at - band, end, at + band)
            else:
                box = db.DBox(at - band, start, at + band, end)
            windows.append((f"{args.block}{number}_{side}_{index}", box, None))
top_layers = {int(value) for value in args.top_layers.split(",")}
windows.append(("top_metals", top.dbbox(), top_layers))


def cut(name, box, layers):
    """Writes the window as a flat GDS of its own and returns its path."""
    path = os.path.join(args.out, f"{name}.gds")
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    if layers is None:
        clip_index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
        clip = layout.cell(clip_index)
        clip.name = name
        clip.flatten(True)
        options.select_cell(clip_index)
        layout.write(path, options)
        clip.delete()
        return path
    # The whole die on a few layers: their shapes alone, flattened into a layout of their own.
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in layers:
            cell.shapes(flat.layer(info)).insert(top.begin_shapes_rec(index))
    if cell.is_empty():
        fail(f"{args.top} has no shapes on GDS layers {args.top_layers}")
    flat.write(path, options)
    return path


def run(name, gds, deck_name):
    report = os.path.join(args.out, f"{name}.{deck_name}.lyrdb")
    log = os.path.join(args.out, f"{name}.{deck_name}.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = [args.klayout, "-b", "-r", decks[deck_name], "-rd", f"input={os.path.abspath(gds)}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"topcell={name}", "-rd", f"top_cell={name}",
               "-rd", f"log={os.path.abspath(log)}"]
    for option in args.deck_option:
        command += ["-rd", option]
    start = time.time()
    with open(os.path.join(args.out, f"{name}.{deck_name}.out"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=args.out).returncode
    seconds = time.time() - start
    text = ""
    for path in (log, os.path.join(args.out, f"{name}.{deck_name}.out")):
        if os.path.isfile(path):
            text += open(path, errors="replace").read()
    if status != 0 or not os.path.isfile(report) or not FINISHED.search(text):
        return name, deck_name, seconds, None, f"the {deck_name} deck did not run to its end on {gds} (exit {status}, see {log})"
    rules, markers = set(), []
    found = rdb.ReportDatabase("window")
    found.load(report)
    for category in found.each_category():
        rules.add(clean(category.name()))
    for item in found.each_item():
        markers.append((clean(found.category_by_id(item.category_id()).name()), extent(item)))
    return name, deck_name, seconds, (rules, markers), None


gds_files = {name: cut(name, box, layers) for name, box, layers in windows}
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    futures = [pool.submit(run, name, gds_files[name], deck_name) for name, _, _ in windows for deck_name in decks]
    results = [future.result() for future in futures]

# TABLE
boxes = {name: box for name, box, _ in windows}
broken = [problem for *_, problem in results if problem]
lines = [f"gds      {args.gds}", f"top      {args.top}, {len(outlines)} outlines of {args.block}",
         f"windows  {len(windows) - 1} bands of {2 * band:g} um across the outlines, at most {args.length:g} um long; "
         f"the whole die on GDS layers {args.top_layers}; edge band {edge:g} um not counted",
         f"macros   {len(macro_boxes)} kit macros ({args.kit_macro or 'none named'}*), markers of rules /{args.kit_macro_rules}/ wholly inside them not counted",
         f"decks    {', '.join(f'{name} ({os.path.basename(path)})' for name, path in decks.items())}", "",
         f"{'window':22s} {'deck':8s} {'box (um)':46s} {'seconds':>7s} {'rules':>5s}  counted markers (edge band) [inside kit macros]"]
counted_total, failed = {}, []
for name, deck_name, seconds, found, problem in results:
    box = boxes[name]
    if problem:
        lines.append(f"{name:22s} {deck_name:8s} {str(box):46s} {seconds:7.1f} {'-':>5s}  {problem}")
        continue
    rules, markers = found
    inner = box.enlarged(-edge, -edge)
    counted, at_edge, macro = {}, {}, {}
    for rule, spot in markers:
        if not (inner.contains(spot.p1) and inner.contains(spot.p2)):
            tally = at_edge
        elif in_macro(rule, spot):
            tally = macro
        else:
            tally = counted
        tally[rule] = tally.get(rule, 0) + 1
    for rule, value in counted.items():
        counted_total[rule] = counted_total.get(rule, 0) + value
    if counted:
        failed.append(f"{name} ({deck_name})")
    lines.append(f"{name:22s} {deck_name:8s} {str(box):46s} {seconds:7.1f} {len(rules):5d}  "
                 f"{', '.join(f'{key} {value}' for key, value in sorted(counted.items())) or '-'} "
                 f"({', '.join(f'{key} {value}' for key, value in sorted(at_edge.items())) or '-'}) "
                 f"[{', '.join(f'{key} {value}' for key, value in sorted(macro.items())) or '-'}]")
table = "\n".join(lines) + "\n"
with open(os.path.join(args.out, "interface.txt"), "w") as handle:
    handle.write(table)
print(table, end="")
if broken:
    fail(f"{len(broken)} deck runs did not finish: {broken[0]}")
if failed:
    fail(f"markers {', '.join(f'{key} {value}' for key, value in sorted(counted_total.items()))} "
         f"in {len(failed)} window runs, first {failed[0]}")
print(f"check_interface_drc: PASS, {len(windows)} windows, {len(results)} deck runs, no marker counted")
