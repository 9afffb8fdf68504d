#!/usr/bin/env python3
import argparse
import math
import re
import sys

from check_floorplan import Checker, read_def, read_lef

FLOP = re.compile(r"sg13g2_s?df")
DECAP = re.compile(r"sg13g2_decap_")
FILL = re.compile(r"sg13g2_fill_")
SPARE = re.compile(r"spare_(\d+)_")


# AREAS
def cell_areas(layout, sizes, classes, used=()):
    areas = {"cells": 0.0, "spare": 0.0, "decap": 0.0, "fill": 0.0, "macro": 0.0}
    for name, item in layout["components"].items():
        width, height = sizes[item["master"]]
        if classes.get(item["master"]) == "BLOCK":
            kind = "macro"
        elif DECAP.match(item["master"]):
            kind = "decap"
        elif FILL.match(item["master"]):
            kind = "fill"
        else:
            kind = "cells"
            if SPARE.match(name) and name not in used:
                areas["spare"] += width * height
        areas[kind] += width * height
    return areas


def row_area(layout, row_height):
    return sum((right - left) * row_height for left, _, right in layout["rows"])


def core_area(layout, row_height):
    rows = layout["rows"]
    width = max(row[2] for row in rows) - min(row[0] for row in rows)
    height = max(row[1] for row in rows) + row_height - min(row[1] for row in rows)
    return width * height


# CHECKS
def check_spares(check, args, layout, sizes, classes):
    # Spares that an ECO has taken into use count as logic.
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip()}
        missing = sorted(name for name in used if name not in layout["components"] or not SPARE.match(name))
        check.expect(not missing, f"used spares not in the layout: {' '.join(missing[:5])}")
        check.expect(used, f"{args.used} names no spare")
    areas = cell_areas(layout, sizes, classes, used)
    share = 100.0 * areas["spare"] / areas["cells"]
    check.expect(share >= args.min_pct, f"spare cells are {share:.2f}% of cell area, expected >= {args.min_pct}")

    groups = {}
    for name, item in layout["components"].items():
        match = SPARE.match(name)
        if match and name not in used:
            width, height = sizes[item["master"]]
            groups.setdefault(match.group(1), []).append((item["x"] + width / 2, item["y"] + height / 2))
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in groups.values()]
    check.expect(centres, "no spare groups")
    flops = [(item["x"] + sizes[item["master"]][0] / 2, item["y"] + sizes[item["master"]][1] / 2, name)
             for name, item in layout["components"].items()
             if FLOP.match(item["master"]) and not SPARE.match(name)]
    check.expect(flops, "no flip-flops")
    worst = (0.0, "")
    for x, y, name in flops:
        distance = min(math.hypot(x - group_x, y - group_y) for group_x, group_y in centres) if centres else math.inf
        worst = max(worst, (distance, name))
    check.expect(worst[0] <= args.reach,
                 f"flip-flop {worst[1]} is {worst[0]:.1f} um from the nearest spare group, expected <= {args.reach}")
    if used:
        print(f"{len(used)} spares in use are counted as logic")
    print(f"{len(centres)} spare groups, {areas['spare']:.1f} um2 = {share:.2f}% of {areas['cells']:.1f} um2 cell area, "
          f"farthest flip-flop {worst[0]:.1f} um ({worst[1]})")


def check_decap(check, args, layout, sizes, classes):
    areas = cell_areas(layout, sizes, classes)
    free = row_area(layout, args.row_height) - areas["cells"]
    share = 100.0 * areas["decap"] / free if free > 0 else 0.0
    check.expect(share >= args.min_pct,
                 f"decap cells fill {share:.1f}% of the free row space, expected >= {args.min_pct}")
    print(f"row space {row_area(layout, args.row_height):.1f} um2, cells {areas['cells']:.1f} um2, "
          f"free {free:.1f} um2, decap {areas['decap']:.1f} um2 = {share:.1f}%, fill {areas['fill']:.1f} um2")


def check_utilization(check, args, start, final, sizes, classes):
    figures = {}
    for label, layout in (("start", start), ("final", final)):
        areas = cell_areas(layout, sizes, classes)
        figures[label] = 100.0 * (areas["cells"] + areas["macro"]) / core_area(layout, args.row_height)
    check.expect(abs(figures["start"] - args.utilization) <= 2.0,
                 f"starting utilization {figures['start']:.1f}%, expected {args.utilization:.0f} +- 2")
    check.expect(figures["final"] - figures["start"] <= args.max_growth,
                 f"utilization grew from {figures['start']:.1f}% to {figures['final']:.1f}%, "
                 f"expected at most {args.max_growth} points")
    print(f"utilization {figures['start']:.1f}% at start, {figures['final']:.1f}% final (no decap or fill)")


def check_clock(check, args):
    arrivals = {}
    with open(args.arrivals) as handle:
        header = handle.readline().split()
        if header[:4] != ["corner", "port", "early_ns", "late_ns"]:
            raise ValueError(f"{args.arrivals}: unexpected header {header}")
        for line in handle:
            corner, port, early, late, pin = line.split()
            arrivals.setdefault(corner, []).append((port == "1", (float(early) + float(late)) / 2, float(late), pin))
    check.expect(sorted(arrivals) == ["fast", "slow"], f"corners {sorted(arrivals)}, expected fast and slow")
    limit = args.skew_pct / 100.0 * args.period
    for corner, pins in sorted(arrivals.items()):
        mean = sum(time for _, time, _, _ in pins) / len(pins)
        ports = [(abs(time - mean), pin) for port, time, _, pin in pins if port]
        check.expect(ports, f"{corner}: no port registers")
        skew = max(ports) if ports else (math.inf, "")
        insertion = max(late for _, _, late, _ in pins)
        check.expect(skew[0] <= limit, f"{corner}: port register {skew[1]} is {skew[0]:.3f} ns off the mean, "
                                       f"expected <= {limit:.3f}")
        if corner == "slow":
            check.expect(insertion <= args.max_insertion,
                         f"slow: insertion delay {insertion:.3f} ns, expected <= {args.max_insertion}")
        print(f"{corner}: {len(pins)} registers, mean arrival {mean:.3f} ns, {len(ports)} port registers within "
              f"{skew[0]:.3f} ns of it, insertion delay {insertion:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description="Hold the final lane to its spare, decap, utilization and clock targets.")
    parser.add_argument("check", choices=["spares", "decap", "utilization", "clock"])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--start-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--arrivals")
    parser.add_argument("--row-height", type=float, default=3.78)
    parser.add_argument("--min-pct", type=float)
    parser.add_argument("--reach", type=float)
    parser.add_argument("--used", help="spares that an ECO has taken into use, one a line")
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--max-growth", type=float)
    parser.add_argument("--period", type=float)
    parser.add_argument("--skew-pct", type=float)
    parser.add_argument("--max-insertion", type=float)
    args = parser.parse_args()

    check = Checker()
    try:
        if args.check == "clock":
            check_clock(check, args)
        else:
            sizes, classes = read_lef(args.lef)
            final = read_def(args.def_file)
            if args.check == "spares":
                check_spares(check, args, final, sizes, classes)
            elif args.check == "decap":
                check_decap(check, args, final, sizes, classes)
            else:
                check_utilization(check, args, read_def(args.start_def), final, sizes, classes)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"check_lane_final {args.check}: cannot run: {error!r}")
        return 2

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{args.check}: {check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures or not check.passes else 0


if __name__ == "__main__":
    sys.exit(main())
