#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_break.py  Write a netlist copy with one scan fault
# ----------------------------------------------------------------

import argparse
import re
import sys


def find_instance(text, name):
    """Span of an instance statement, from its name to its closing ');'."""
    for pattern in (r"\\" + re.escape(name) + r"\s", r"(?<![\w\\$.])" + re.escape(name) + r"\s*\("):
        match = re.search(r"\n\s*\w+\s+(" + pattern + r")", text)
        if match:
            end = text.index(");", match.end())
            return match.start(1), end + 2
    raise SystemExit("SCAN BREAK FAIL: no instance %s" % name)


def pin_span(text, span, pin):
    match = re.compile(r"\.%s\(\s*" % re.escape(pin)).search(text, span[0], span[1])
    if not match:
        raise SystemExit("SCAN BREAK FAIL: no pin %s in %s" % (pin, text[span[0]:span[0] + 60]))
    start = match.end()
    position = start
    while position < span[1]:
        if text[position] == "\\":
            while not text[position].isspace():
                position += 1
        elif text[position] == ")":
            return start, position
        position += 1
    raise SystemExit("SCAN BREAK FAIL: open pin %s" % pin)


def get_pin(text, name, pin):
    start, end = pin_span(text, find_instance(text, name), pin)
    return text[start:end]


def set_pin(text, name, pin, value):
    start, end = pin_span(text, find_instance(text, name), pin)
    return text[:start] + value + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cross", "lockup", "sync_name", "sync_data", "gate", "out_gate"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    options = parser.parse_args()

    text = open(options.netlist).read()
    chains = {}
    for line in open(options.chains):
        chain, position, clock, name = line.split(None, 3)
        chains.setdefault(int(chain), []).append((clock, name.strip()))

    if options.fault == "cross":
        # Scan inputs of two flops in different chains swapped
        first = chains[0][100][1]
        second = chains[3][500][1]
        first_net = get_pin(text, first, "SCD")
        second_net = get_pin(text, second, "SCD")
        text = set_pin(text, first, "SCD", second_net)
        text = set_pin(text, second, "SCD", first_net)
        print("swapped SCD of %s and %s" % (first, second))

    elif options.fault == "lockup":
        # The first flop after the clock change takes the launching flop's output
        for chain, members in sorted(chains.items()):
            changes = [i for i in range(1, len(members)) if members[i][0] != members[i - 1][0]]
            if changes:
                launch = members[changes[0] - 1][1]
                capture = members[changes[0]][1]
                break
        else:
            raise SystemExit("SCAN BREAK FAIL: no chain changes clock")
        match = re.search(r"\n\s*sg13g2_dllrq_\d+\s+(\\\S+\s|\w+)", text)
        if not match:
            raise SystemExit("SCAN BREAK FAIL: no lockup latch")
        latch = match.group(1).lstrip("\\").strip()
        launch_net = get_pin(text, latch, "D")
        text = set_pin(text, latch, "D", "1'b0")
        text = set_pin(text, capture, "SCD", launch_net)
        print("lockup latch %s bypassed from %s to %s" % (latch, launch, capture))

    elif options.fault == "sync_name":
        # The last flop of chain 0 renamed as a synchronizer's first stage
        last = chains[0][-1][1]
        start, _ = find_instance(text, last)
        old = re.match(r"\\\S+\s|\w+", text[start:]).group(0)
        text = text[:start] + "\\%s.sync_stage1 " % last + text[start + len(old):]
        print("renamed %s" % last)

    elif options.fault == "sync_data":
        # The last flop of the chain that changes clock takes data from the other clock
        for chain, members in sorted(chains.items()):
            if members[0][0] != members[-1][0]:
                break
        else:
            raise SystemExit("SCAN BREAK FAIL: no chain changes clock")
        last = members[-1][1]
        source = members[0][1]
        text = set_pin(text, last, "D", get_pin(text, source, "Q"))
        print("%s takes data from %s" % (last, source))

    elif options.fault == "gate":
        # A clock gate loses its test enable
        match = re.search(r"\n\s*sg13g2_slgcp_\d+\s+(\\\S+\s|\w+)", text)
        if not match:
            raise SystemExit("SCAN BREAK FAIL: no clock gate")
        gate = match.group(1).lstrip("\\").strip()
        text = set_pin(text, gate, "SCE", "1'b0")
        print("clock gate %s has its test enable tied low" % gate)

    elif options.fault == "out_gate":
        # A scan output gate is held open
        match = re.search(r"\n\s*sg13g2_and2_\d+\s+(scan_out_gate_\d+)\s*\(", text)
        if not match:
            raise SystemExit("SCAN BREAK FAIL: no scan output gate")
        gate = match.group(1)
        text = set_pin(text, gate, "B", "1'b1")
        print("scan output gate %s has its enable tied high" % gate)

    open(options.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
