#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import (LAYERS, Checker, check_links, clock_port, connections, def_name, read_chains, read_def,
                             read_lef)

SIGNAL_LAYERS = ("Metal2", "TopMetal1")
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal4"}
HOST_SPAN = 1400.0          # h* ports about the middle of the north edge
EDGE_REACH = 2.0            # a pin's centre from its die edge
LANES = 4


# READERS
def read_sizes(path, names):
    sizes = {}
    for line in open(path):
        found = re.match(r"set (\w+) (-?[0-9.]+)\s*(;|$)", line)
        if found:
            sizes[found.group(1)] = float(found.group(2))
    missing = [name for name in names if name not in sizes]
    if missing:
        raise ValueError(f"{path} sets no {', '.join(missing)}")
    return sizes


# PINS
# Ports that the floorplan places by name: the pixel and result buses beside their lanes, the lanes'
# scan ports with them, and the rest in the middle channel or the north strip.
MIDDLE = {"pix_clk", "pix_rst_n", "pix_valid", "pix_line", "pix_sector", "res_valid", "res_line", "res_sector"}
NORTH_STRIP = {"scan_en", "test_mode", "scan_in", "scan_out"}
NOWHERE = (0.0, float("inf"), 0.0, float("-inf"))    # box of a lane that is not placed


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] < EDGE_REACH else None


def pin_target(name, lanes, die, north_strip, first_chain):
    base = name.split("[")[0]
    index = re.search(r"\[(\d+)\]", name)
    index = int(index.group(1)) if index else None
    if base.startswith("h"):
        middle = (die[0] + die[2]) / 2
        return ("north", middle - HOST_SPAN / 2, middle + HOST_SPAN / 2,
                f"north edge within {HOST_SPAN / 2:.0f} um of the middle")
    side = "west" if base.startswith(("pix_", "scan_in", "scan_en", "test_mode")) else "east"

    data = re.fullmatch(r"(pix|res)_data_(\d)", base)
    if data:
        lane = f"u_lane{data.group(2)}"
    elif base in ("scan_in", "scan_out") and index is not None and index < first_chain:
        lane = f"u_lane{index // (first_chain // LANES)}"
    else:
        lane = None
    if lane:
        box = lanes.get(lane, NOWHERE)
        return side, box[1], box[3], f"{side} edge beside {lane}"

    if base in MIDDLE:
        low = lanes.get("u_lane2", NOWHERE)[3]
        high = lanes.get("u_lane1", NOWHERE)[1]
        return side, low, high, f"{side} edge in the channel between u_lane1 and u_lane2"
    if base in NORTH_STRIP:
        return side, die[3] - north_strip, die[3], f"{side} edge in the north strip"
    return None


def check_pins(check, layout, lanes, north_strip, first_chain):
    die = layout["die"]
    low, high = LAYERS.index(SIGNAL_LAYERS[0]), LAYERS.index(SIGNAL_LAYERS[1])
    groups = defaultdict(list)
    sides = defaultdict(int)
    unknown = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == "TopMetal2", f"supply pin {name} on {pin['layer']}, expected TopMetal2")
            continue
        if pin["x"] is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        check.expect(pin["layer"] in LAYERS[low:high + 1],
                     f"pin {name} on {pin['layer']}, outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
        side = edge_of(pin, die)
        sides[side or "none"] += 1
        target = pin_target(name, lanes, die, north_strip, first_chain)
        if target is None:
            unknown.append(name)
        else:
            groups[target[3]].append((name, pin, side, target))
    check.expect(not unknown, f"{len(unknown)} ports that the floorplan does not place, such as {unknown[:3]}")

    for label, members in groups.items():
        misplaced = []
        for name, pin, side, (want, lower, upper, _) in members:
            along = pin["x"] if want == "north" else pin["y"]
            if side != want or not lower <= along <= upper or pin["layer"] != EDGE_LAYERS[want]:
                misplaced.append(f"{name} on the {side or 'no'} edge at ({pin['x']:.2f} {pin['y']:.2f}) "
                                 f"on {pin['layer']}")
        check.expect(not misplaced,
                     f"{label}: {len(misplaced)} of {len(members)} pins elsewhere, such as {misplaced[:1]}")
    return sides


# LANES
def check_lanes(check, layout, sizes, block, core, channel, keepout):
    components = layout["components"]
    width, height = sizes[block]
    found = {name: item for name, item in components.items() if item["master"] == block}
    names = [f"u_lane{index}" for index in range(LANES)]
    check.expect(sorted(found) == names, f"lanes {sorted(found)}, expected u_lane0 to u_lane{LANES - 1}")
    lanes = {}
    for name in names:
        item = found.get(name)
        if item is None or item["x"] is None:
            check.expect(False, f"{name} is not placed")
            continue
        check.expect(item["status"] == "FIXED", f"{name} is {item['status']}, expected FIXED")
        check.expect(item["orient"] == "N", f"{name} is in {item['orient']}, expected R0 (N)")
        lanes[name] = (item["x"], item["y"], item["x"] + width, item["y"] + height)
    if len(lanes) != LANES:
        return lanes, []

    boxes = [lanes[name] for name in names]
    check.expect(len({box[0] for box in boxes}) == 1, f"lanes at x {[box[0] for box in boxes]}, expected one x")
    channels = []
    for index in range(LANES - 1):
        gap = boxes[index][1] - boxes[index + 1][3]
        channels.append(gap)
        check.expect(boxes[index][1] > boxes[index + 1][1],
                     f"{names[index]} lies south of {names[index + 1]}, "
                     f"expected u_lane0 at the north to u_lane3 at the south")
        check.expect(0 < gap <= channel + 0.005, f"channel between {names[index]} and {names[index + 1]} "
                     f"is {gap:.2f} um, expected over 0 and at most {channel:.0f}")

    # Keep-outs
    zones = [(box[0] - keepout, box[1], box[2] + keepout, box[3]) for box in boxes]
    for name, zone in zip(names, zones):
        check.expect(core[0] <= zone[0] and zone[2] <= core[2] and core[1] <= zone[1] and zone[3] <= core[3],
                     f"{name} with its {keepout:.0f} um keep-out is not inside the core")
    intruders = []
    for name, item in components.items():
        if item["master"] == block or item["x"] is None:
            continue
        cell_width, cell_height = sizes[item["master"]]
        for zone in zones:
            if (item["x"] < zone[2] - 0.001 and item["x"] + cell_width > zone[0] + 0.001
                    and item["y"] < zone[3] - 0.001 and item["y"] + cell_height > zone[1] + 0.001):
                intruders.append(name)
    check.expect(not intruders,
                 f"{len(intruders)} cells on a lane or in its {keepout:.0f} um keep-out, such as {intruders[:3]}")
    return lanes, channels


def rows_area(layout):
    rows = layout["rows"]
    heights = sorted({row[1] for row in rows})
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)
    return sum((row[2] - row[0]) * height for row in rows), core


# CHAINS
def check_chains(check, layout, chains, first, expected, limit):
    inputs = [chain["input"] for chain in chains]
    wanted = [f"scan_in[{first + index}]" for index in range(expected)]
    check.expect(inputs == wanted,
                 f"chains start at {inputs}, expected scan_in[{first}] to scan_in[{first + expected - 1}]")
    lengths = [len(chain["flops"]) for chain in chains]
    check.expect(all(length <= limit for length in lengths), f"chain lengths {lengths} exceed {limit}")
    check_links(check, layout, chains)

    # One clock a chain, and the chains of one clock within a flop of each other
    pin_net, drivers = connections(layout)
    clocks = []
    by_clock = defaultdict(list)
    for chain in chains:
        ports = {clock_port(layout, pin_net, drivers, def_name(flop)) for flop in chain["flops"]}
        check.expect(len(ports) == 1 and None not in ports,
                     f"chain from {chain['input']} is clocked from {sorted(map(str, ports))}")
        clocks.append("/".join(sorted(map(str, ports))))
        by_clock[clocks[-1]].append(len(chain["flops"]))
    for clock, counts in by_clock.items():
        check.expect(max(counts) - min(counts) <= 1, f"{clock} chains are not balanced: {counts}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="Hold the placed top to its floorplan and scan targets.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="the top's floorplan script, for its sizes")
    parser.add_argument("--block", default="arc_lane")
    parser.add_argument("--first-chain", type=int, required=True)
    parser.add_argument("--chains-expected", type=int, required=True)
    parser.add_argument("--chain-limit", type=int, required=True)
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    args = parser.parse_args()

    check = Checker()
    try:
        floorplan = read_sizes(args.floorplan, ("channel", "lane_keepout", "north_strip"))
        sizes, _ = read_lef(args.lef)
        placed = read_def(args.placed_def)
        chains = read_chains(args.chains)
        if args.block not in sizes:
            raise ValueError(f"no LEF gives the size of {args.block}")
        row_area, core = rows_area(placed)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"check_floorplan_top: cannot read the inputs: {error}")
        return 2

    check.expect((args.min_layer, args.max_layer) == SIGNAL_LAYERS,
                 f"signal layers {args.min_layer}-{args.max_layer}, expected {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
    unplaced = [name for name, item in placed["components"].items() if item["x"] is None]
    check.expect(not unplaced, f"{len(unplaced)} cells are not placed")
    lanes, channels = check_lanes(check, placed, sizes, args.block, core,
                                  floorplan["channel"], floorplan["lane_keepout"])
    sides = check_pins(check, placed, lanes, floorplan["north_strip"], args.first_chain)
    clocks = check_chains(check, placed, chains, args.first_chain, args.chains_expected, args.chain_limit)

    # The flow sets no utilization for the top, whose die follows the lanes, so the figure is shown and not held.
    cell_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                    for item in placed["components"].values() if item["master"] != args.block)
    print(f"{args.design}: signal pins {', '.join(f'{count} {side}' for side, count in sorted(sides.items()))}")
    for name, box in sorted(lanes.items()):
        item = placed["components"][name]
        print(f"{args.design}: {name} {item['status']} {item['orient']} at {box[0]:.2f} {box[1]:.2f}")
    print(f"{args.design}: channels {', '.join(f'{gap:.2f}' for gap in channels)} um, "
          f"cells in {100 * cell_area / row_area:.1f}% of the row area (the flow sets no target)")
    print(f"{args.design}: {len(chains)} chains of {[len(chain['flops']) for chain in chains]} on {clocks}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
