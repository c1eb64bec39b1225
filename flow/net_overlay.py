#!/usr/bin/env python3
# ----------------------------------------------------------------
# net_overlay.py  Wide boxes along chosen nets for a layout picture
# ----------------------------------------------------------------

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Write odb commands that draw chosen nets as wide boxes")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file of net names")
    parser.add_argument("--half_width", type=int, default=4000, help="half width of a box in database units")
    parser.add_argument("--layer", default="TopMetal1", help="layer that carries the boxes in the picture")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    with open(args.def_file) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        print(f"no NETS section in {args.def_file}")
        return 1

    boxes = []
    found = set()
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        name = entry[2:].split(None, 1)[0] if entry.startswith("- ") else ""
        if name not in wanted:
            continue
        found.add(name)
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = POINT.findall(part)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    width = args.half_width
                    boxes.append((min(previous[0], x) - width, min(previous[1], y) - width,
                                  max(previous[0], x) + width, max(previous[1], y) + width))
                previous = (x, y)
    missing = sorted(wanted - found)
    if missing:
        print(f"{len(missing)} nets not in {args.def_file}, first {missing[0]}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(f"# {len(boxes)} boxes along {len(found)} nets of {args.def_file}, written by flow/net_overlay.py\n")
        for box in boxes:
            handle.write(f"odb::dbSBox_create $overlay_wire [$overlay_tech findLayer {args.layer}] %d %d %d %d STRIPE\n" % box)
    print(f"OVERLAY {len(boxes)} boxes along {len(found)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
