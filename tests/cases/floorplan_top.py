#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Copy of the placed top's DEF with one pin bus or two lanes moved.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--bus-west", help="bus whose pins go to the west edge at the same height")
parser.add_argument("--swap", nargs=2, metavar="LANE", help="two lanes that change places")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    sys.exit(f"floorplan_top: cannot read {args.def_file}: {error.strerror}")
die = re.search(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text)
if not die or "\nEND PINS" not in text:
    sys.exit(f"floorplan_top: {args.def_file} has no die area or no pins")

# BUS TO THE WEST EDGE
# Each pin is mirrored about the die's middle, so its shape and its distance from the edge stay the same.
if args.bus_west:
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS")
    pattern = re.compile(r"(- %s\[\d+\] [^;]*?\+ PLACED \( )(-?\d+)" % re.escape(args.bus_west))
    west, east = int(die.group(1)), int(die.group(2))
    pins, count = pattern.subn(lambda found: found.group(1) + str(west + east - int(found.group(2))), text[start:end])
    if count == 0:
        sys.exit(f"floorplan_top: no placed pins of {args.bus_west}")
    text = text[:start] + pins + text[end:]
    print(f"floorplan_top: {count} pins of {args.bus_west} moved to the west edge")

# LANES CHANGE PLACES
if args.swap:
    places = {}
    for lane in args.swap:
        found = re.search(r"- %s arc_lane \+ FIXED (\( -?\d+ -?\d+ \))" % lane, text)
        if not found:
            sys.exit(f"floorplan_top: no fixed lane {lane}")
        places[lane] = found
    first, second = (places[lane] for lane in args.swap)
    for found, other in sorted(((first, second), (second, first)), key=lambda pair: -pair[0].start(1)):
        text = text[:found.start(1)] + other.group(1) + text[found.end(1):]
    print(f"floorplan_top: {args.swap[0]} at {second.group(1)} and {args.swap[1]} at {first.group(1)}")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
open(args.out, "w").write(text)
