#!/usr/bin/env python3
import argparse
import json
import sys


def pixel_clock(design, path):
    clocks = design.get("clocks") or []
    if not clocks:
        sys.exit(f"check_design_files: {path} has no clocks")
    return clocks[0]


parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("BASE", "GRADE"))
parser.add_argument("--period", type=float, required=True)
args = parser.parse_args()

faults = 0
for base_path, grade_path in args.pair:
    with open(base_path) as file:
        base = json.load(file)
    with open(grade_path) as file:
        grade = json.load(file)

    # The first clock is the one the testbench takes its period from.
    clock = pixel_clock(grade, grade_path)
    for key in ("period_ns", "target_ns"):
        if clock.get(key) != args.period:
            print(f"check_design_files: {grade_path} gives {key} {clock.get(key)}, not {args.period}")
            faults += 1

    expected = json.loads(json.dumps(base))
    for key in ("period_ns", "target_ns"):
        pixel_clock(expected, base_path)[key] = clock.get(key)
    if grade != expected:
        keys = sorted(key for key in set(expected) | set(grade) if expected.get(key) != grade.get(key))
        print(f"check_design_files: {grade_path} differs from {base_path} beyond the pixel clock: {', '.join(keys)}")
        faults += 1
    else:
        print(f"check_design_files: {grade_path} equals {base_path} but for the pixel clock at {args.period} ns")

sys.exit(1 if faults else 0)
