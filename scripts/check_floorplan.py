#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
REPEATER = re.compile(r"sg13g2_(buf|dlygate|inv)_")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# READERS
def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return sizes, classes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.strip() for part in re.split(r"^\s*-\s", match.group(1), flags=re.M) if part.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[0]] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"input": words[1], "output": words[2], "length": int(words[3]), "flops": []})
        else:
            chains[-1]["flops"].append(words[0])
    return chains


# CHECKS
class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def utilization(layout, sizes):
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 3.78)
    area = 0.0
    for component in layout["components"].values():
        width, height = sizes[component["master"]]
        area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1])), core


def check_macros(check, layout, sizes, classes, core, halo):
    components = layout["components"]
    macros = sorted(((name, item) for name, item in components.items()
                     if classes.get(item["master"]) == "BLOCK"), key=lambda pair: pair[1]["x"])
    check.expect(len(macros) == 4, f"{len(macros)} memories, expected 4")
    if len(macros) != 4:
        return
    width, height = sizes[macros[0][1]["master"]]
    for name, item in macros:
        check.expect(item["orient"] == "N", f"{name} is in {item['orient']}, expected R0 (N)")
        check.expect(item["status"] in ("FIXED", "FIRM"), f"{name} is {item['status']}, expected fixed")
        check.expect(abs(item["y"] + height - core[3]) < 0.01, f"{name} is not flush with the north core edge")
    check.expect(abs(macros[0][1]["x"] - core[0]) < 0.01, f"{macros[0][0]} is not flush with the west core edge")
    check.expect(abs(macros[3][1]["x"] + width - core[2]) < 0.01, f"{macros[3][0]} is not flush with the east core edge")
    gap = macros[2][1]["x"] - (macros[1][1]["x"] + width)
    check.expect(100 <= gap <= 140, f"central gap is {gap:.1f} um, expected about 120")
    for index in (0, 2):
        space = macros[index + 1][1]["x"] - (macros[index][1]["x"] + width)
        check.expect(space >= 0, f"{macros[index][0]} and {macros[index + 1][0]} overlap")

    # Keep-outs
    boxes = [(item["x"] - halo, item["y"] - halo, item["x"] + width + halo, item["y"] + height + halo)
             for _, item in macros]
    intruders = []
    for name, item in components.items():
        if classes.get(item["master"]) == "BLOCK" or item["x"] is None:
            continue
        cell_width, cell_height = sizes[item["master"]]
        for box in boxes:
            if (item["x"] < box[2] - 0.001 and item["x"] + cell_width > box[0] + 0.001
                    and item["y"] < box[3] - 0.001 and item["y"] + cell_height > box[1] + 0.001):
                intruders.append(name)
    check.expect(not intruders, f"{len(intruders)} cells inside the {halo} um keep-out, such as {intruders[:3]}")
    return macros, width


def check_pins(check, layout, macros, memory_width, min_layer, max_layer):
    die = layout["die"]
    low, high = LAYERS.index(min_layer), LAYERS.index(max_layer)
    gap = (macros[1][1]["x"] + memory_width, macros[2][1]["x"])
    band_top = macros[0][1]["y"]
    centre = (die[0] + die[2]) / 2
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == "TopMetal1", f"supply pin {name} on {pin['layer']}, expected TopMetal1")
            continue
        if pin["x"] is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        check.expect(pin["layer"] in LAYERS[low:high + 1],
                     f"pin {name} on {pin['layer']}, outside {min_layer}-{max_layer}")
        base = name.split("[")[0]
        if base.startswith("halo_n_"):
            check.expect(abs(pin["y"] - die[3]) < 2 and gap[0] <= pin["x"] <= gap[1],
                         f"pin {name} is not in the north gap")
        elif base.startswith("halo_s_"):
            check.expect(abs(pin["y"] - die[1]) < 2 and abs(pin["x"] - centre) < 0.1 * (die[2] - die[0]),
                         f"pin {name} is not at the centre of the south edge")
        elif base.startswith(("out_", "stat_", "scan_out")):
            check.expect(abs(pin["x"] - die[2]) < 2 and pin["y"] < band_top and
                         0.2 * die[3] < pin["y"] < 0.8 * die[3], f"pin {name} is not in the middle of the east edge")
        else:
            check.expect(abs(pin["x"] - die[0]) < 2 and pin["y"] < band_top and
                         0.2 * die[3] < pin["y"] < 0.8 * die[3], f"pin {name} is not in the middle of the west edge")


def connections(layout):
    pin_net = {}
    drivers = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if pin in ("GCLK", "X", "Y") and inst != "PIN":
                drivers[net] = inst
    return pin_net, drivers


def clock_port(layout, pin_net, drivers, flop):
    net = pin_net.get((flop, "CLK"))
    for _ in range(64):
        ports = [pin for inst, pin in layout["nets"].get(net, []) if inst == "PIN"]
        if ports or net not in drivers:
            return ports[0] if ports else None
        inst = drivers[net]
        net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
    return None


def check_links(check, layout, chains):
    components = layout["components"]
    pin_net, drivers = connections(layout)
    scan_flops = {name for name, item in components.items() if SCAN_FLOP.match(item["master"])}
    listed = [def_name(flop) for chain in chains for flop in chain["flops"]]
    check.expect(len(listed) == len(set(listed)), "a flop is listed in two chains")
    check.expect(set(listed) == scan_flops,
                 f"chains list {len(set(listed))} flops, the layout has {len(scan_flops)} scan flops")

    # Each link of each chain is a wire in the layout, through buffers and delay cells that repair added.
    # Repair may feed a link from the other output through an inverter, so polarity is followed too.
    def source(net):
        inverted = False
        for _ in range(64):
            inst = drivers.get(net)
            if inst is None or not REPEATER.match(components[inst]["master"]):
                break
            inverted ^= "_inv_" in components[inst]["master"]
            net = pin_net.get((inst, "A"))
        return net, inverted

    def linked(net, true_net, complement_net):
        found, inverted = source(net)
        return found is not None and found == (complement_net if inverted else true_net)

    for chain in chains:
        check.expect(chain["length"] == len(chain["flops"]), f"chain from {chain['input']} has a wrong length field")
        index_in = re.search(r"\[(\d+)\]", chain["input"])
        index_out = re.search(r"\[(\d+)\]", chain["output"])
        check.expect(bool(index_in and index_out and index_in.group(1) == index_out.group(1)),
                     f"chain from {chain['input']} ends at {chain['output']}, not at the scan output of its own index")
        outputs = (pin_net.get(("PIN", chain["input"])), None)
        broken = 0
        for flop in chain["flops"]:
            name = def_name(flop)
            if not linked(pin_net.get((name, "SCD")), *outputs):
                broken += 1
            outputs = (pin_net.get((name, "Q")), pin_net.get((name, "Q_N")))
        check.expect(broken == 0, f"chain from {chain['input']} has {broken} links that the layout lacks")
        check.expect(linked(pin_net.get(("PIN", chain["output"])), *outputs),
                     f"chain from {chain['input']} does not end at {chain['output']}")
        check.expect("first_stage" not in chain["flops"][-1],
                     f"chain from {chain['input']} ends on a synchronizer's first stage")


def check_chains(check, layout, chains, expected, limit):
    check.expect(len(chains) == expected, f"{len(chains)} chains, expected {expected}")
    lengths = [len(chain["flops"]) for chain in chains]
    check.expect(all(length <= limit for length in lengths), f"chain lengths {lengths} exceed {limit}")
    check.expect(max(lengths) - min(lengths) <= 1, f"chains are not balanced: {lengths}")
    check_links(check, layout, chains)

    # One clock domain: every chain flop's clock traces back to the same port.
    pin_net, drivers = connections(layout)
    domains = {clock_port(layout, pin_net, drivers, name) for name, item in layout["components"].items()
               if SCAN_FLOP.match(item["master"])}
    check.expect(len(domains) == 1 and None not in domains, f"scan flops are clocked from {sorted(map(str, domains))}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed lane to its floorplan and scan targets.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--start-def", required=True, help="layout right after the scan swap")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--chains-expected", type=int, required=True)
    parser.add_argument("--chain-limit", type=int, required=True)
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--top-layer", default="Metal5")
    args = parser.parse_args()

    check = Checker()
    try:
        sizes, classes = read_lef(args.lef)
        start = read_def(args.start_def)
        placed = read_def(args.placed_def)
        chains = read_chains(args.chains)
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    start_utilization, core = utilization(start, sizes)
    check.expect(abs(start_utilization - args.utilization) <= 2.0,
                 f"starting utilization {start_utilization:.1f}%, expected {args.utilization:.0f} +- 2")
    check.expect(args.max_layer == args.top_layer and args.min_layer == "Metal1",
                 f"signal layers {args.min_layer}-{args.max_layer}, expected Metal1-{args.top_layer}")
    unplaced = [name for name, item in placed["components"].items() if item["x"] is None]
    check.expect(not unplaced, f"{len(unplaced)} cells are not placed")
    found = check_macros(check, placed, sizes, classes, core, args.halo)
    if found:
        check_pins(check, placed, *found, args.min_layer, args.max_layer)
    check_chains(check, placed, chains, args.chains_expected, args.chain_limit)

    print(f"{args.design}: starting utilization {start_utilization:.1f}%, "
          f"{len(chains)} chains of {[len(chain['flops']) for chain in chains]}")
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
