#!/usr/bin/env python3
# ----------------------------------------------------------------
# equiv_netlist.py  Netlist copy for the equivalence check
# ----------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    sys.exit("EQUIV NETLIST FAIL: " + message)


def drop_output(text, top, port):
    """Turn an output of the top module into a wire, so that nothing compares it."""
    header = re.search(r"^module\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.M | re.S)
    if not header:
        fail("no module %s" % top)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail("module %s has no port %s" % (top, port))
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                          lambda match: "%swire%s %s;" % (match.group(1), match.group(2) or "", port), text, flags=re.M)
    if count != 1:
        fail("%d output declarations of %s" % (count, port))
    return text


def drop_cells(text, masters):
    """Remove instances of cells without logic (fill, decap, tap, antenna diodes)."""
    pattern = re.compile(r"^[ \t]*(%s)[ \t]+(\\\S+|\S+)\s*\([^;]*\);\n" % "|".join(masters), re.M)
    counts = {}

    def remove(match):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        return ""

    return pattern.sub(remove, text), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--drop-cells", default="", help="regular expressions of cell names, separated by spaces")
    options = parser.parse_args()

    text = open(options.netlist).read()
    for port in options.drop_output:
        text = drop_output(text, options.top, port)
        print("output %s made a wire" % port)
    masters = options.drop_cells.split()
    if masters:
        text, counts = drop_cells(text, masters)
        for master in sorted(counts):
            print("removed %6d %s" % (counts[master], master))
        if not counts:
            print("removed      0 cells without logic")
    for port in options.drop_output:
        if re.search(r"^\s*output\b[^;]*\b%s\s*;" % re.escape(port), text, re.M):
            fail("%s is still declared as an output" % port)

    with open(options.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
