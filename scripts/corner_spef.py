#!/usr/bin/env python3
import argparse
import os
import sys


def fail(message):
    sys.exit(f"corner_spef: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--nominal", required=True)
parser.add_argument("--corner", action="append", default=[], metavar="NAME=SCALE=FILE")
args = parser.parse_args()
if not args.corner:
    fail("no corner given")

with open(args.nominal) as handle:
    text = handle.read()

# SCALING
# The extraction rules hold one model, so each corner is the nominal extraction with its capacitance
# unit scaled, resistance unchanged. The unit line must be the extraction's own, exactly once.
unit = "*C_UNIT 1 PF\n"
if text.count(unit) != 1 or text.count("\n*C_UNIT") != 1:
    fail(f"{args.nominal} does not hold exactly one '{unit.strip()}' line")
if "*D_NET" not in text:
    fail(f"{args.nominal} holds no net")
header_end = text.index("*D_NET")
if text.index(unit) > header_end:
    fail(f"the capacitance unit of {args.nominal} is not in its header")

for entry in args.corner:
    try:
        name, scale, path = entry.split("=", 2)
        factor = float(scale)
    except ValueError:
        fail(f"unreadable corner '{entry}'")
    if not 0.5 < factor < 2.0:
        fail(f"capacitance scale {factor} of {name} is out of range")
    scaled = text.replace(unit, f"*C_UNIT {scale} PF\n", 1)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(scaled)
    print(f"corner_spef: {name} with capacitance x{scale} in {path}")
