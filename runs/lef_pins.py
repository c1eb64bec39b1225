#!/usr/bin/env python3
# ----------------------------------------------------------------
# lef_pins.py  Compare the pins of two abstract views
# ----------------------------------------------------------------
"""Compare the size and the pins of two LEF abstracts of the block: each
pin's direction, use and port geometry (layers and rectangles). Antenna
figures follow the wiring behind the pin and are counted apart."""

import argparse
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M)
    if not size:
        sys.exit(f"LEF PINS FAIL: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        body = match.group(2)
        geometry = re.findall(r"^\s*(DIRECTION.*|USE.*|SHAPE.*|PORT|LAYER.*|RECT.*|END)\s*$", body, re.M)
        antenna = re.findall(r"^\s*(ANTENNA.*)$", body, re.M)
        pins[match.group(1)] = (geometry, antenna)
    if not pins:
        sys.exit(f"LEF PINS FAIL: no PIN in {path}")
    return size.groups(), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    size_a, pins_a = read(args.reference)
    size_b, pins_b = read(args.candidate)
    faults = []
    if size_a != size_b:
        faults.append(f"size {size_a} against {size_b}")
    if sorted(pins_a) != sorted(pins_b):
        faults.append(f"pin names differ: {len(set(pins_a) ^ set(pins_b))} not in both")
    moved = [name for name in pins_a if name in pins_b and pins_a[name][0] != pins_b[name][0]]
    antenna = [name for name in pins_a if name in pins_b and pins_a[name][1] != pins_b[name][1]]
    if moved:
        faults.append(f"{len(moved)} pins differ in direction, use or geometry, first {moved[0]}")
    print(f"LEF PINS size {size_b[0]} x {size_b[1]} um, {len(pins_b)} pins; "
          f"{len(antenna)} differ in their antenna figures only")
    if faults:
        for fault in faults:
            print(f"LEF PINS FAULT {fault}")
        print("LEF PINS FAIL")
        sys.exit(1)
    print("LEF PINS PASS: size and every pin's direction, use and geometry equal")


if __name__ == "__main__":
    main()
