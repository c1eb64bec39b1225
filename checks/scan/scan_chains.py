#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_chains.py  Trace the scan chains of a netlist
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

BUFFER_MASTER   = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_MASTER = re.compile(r"sg13g2_inv_\d+$")
AND_MASTER      = re.compile(r"sg13g2_and2_\d+$")
TIE_HIGH_MASTER = re.compile(r"sg13g2_tiehi$")
TIE_LOW_MASTER  = re.compile(r"sg13g2_tielo$")
SYNC_FIRST_NAME = re.compile(r"(sync|reset)_stage1\b")

TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[().,{}:\[\]]")


def clean(name):
    name = name.lstrip("\\")
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, top, cell_pins):
        text = open(path).read()
        match = re.search(r"\bmodule\s+%s\s*\(.*?\);(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            raise SystemExit("SCAN FAIL: no module %s in %s" % (top, path))
        body = match.group(1)

        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        unknown = set()

        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                direction = tokens[0]
                rest = tokens[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = clean(name)
                    if width is None:
                        self.ports[name] = direction
                    else:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            self.ports["%s[%d]" % (name, bit)] = direction
                continue
            if tokens[0] in ("wire", "assign", "reg", "supply0", "supply1"):
                if tokens[0] == "assign":
                    raise SystemExit("SCAN FAIL: assign statements are not traced: %s" % statement.strip()[:80])
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                raise SystemExit("SCAN FAIL: unparsed statement: %s" % statement.strip()[:80])
            master = tokens[0]
            name = clean(tokens[1])
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    index += 2
                    expression = []
                    while index < len(tokens):
                        token = tokens[index]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(token)
                        index += 1
                    nets = [clean(t) for t in expression if t not in ("{", "}", ",")]
                    pins[pin] = nets[0] if len(nets) == 1 else None
                index += 1
            self.instances[name] = (master, pins)
            if master not in cell_pins:
                unknown.add(master)
                continue
            outputs = cell_pins[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs:
                    if net in self.driver:
                        raise SystemExit("SCAN FAIL: net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        if unknown:
            raise SystemExit("SCAN FAIL: cells without a model: %s" % " ".join(sorted(unknown)))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_scan_flop(self, name):
        pins = self.instances[name][1]
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def is_lockup_latch(self, name):
        pins = self.instances[name][1]
        return "GATE_N" in pins and "D" in pins and "Q" in pins

    def is_clock_gate(self, name):
        return "GCLK" in self.instances[name][1]

    def through(self, name):
        master = self.master(name)
        if BUFFER_MASTER.match(master):
            return "A", "X", 0
        if INVERTER_MASTER.match(master):
            return "A", "Y", 1
        return None

    def source(self, net):
        """Driver behind buffers and inverters, with the inversion count."""
        inversions = 0
        for _ in range(256):
            if net not in self.driver:
                return None, None, inversions
            name, pin = self.driver[net]
            if name == "":
                return "", pin, inversions
            step = self.through(name)
            if step is None:
                return name, pin, inversions
            inversions += step[2]
            net = self.pin(name, step[0])
        raise SystemExit("SCAN FAIL: buffer loop behind net %s" % net)

    def clock_root(self, net):
        """Clock port behind buffers, inverters and clock gates."""
        gates = []
        inversions = 0
        for _ in range(256):
            name, pin, steps = self.source(net)
            inversions += steps
            if name is None:
                return None, gates, inversions
            if name == "":
                return pin, gates, inversions
            if self.is_clock_gate(name):
                gates.append(name)
                net = self.pin(name, "CLK")
                continue
            return "logic " + name, gates, inversions
        raise SystemExit("SCAN FAIL: clock loop behind net %s" % net)

    def reaches_scan_out(self, net):
        """Whether a net drives a scan output, directly or behind buffers."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if self.ports.get(current) == "output" and current.startswith("scan_out["):
                return True
            for name, pin in self.loads.get(current, []):
                step = self.through(name)
                if step is not None and pin == step[0]:
                    pending.append(self.pin(name, step[1]))
        return False

    def shift_targets(self, net, scan_enable):
        """Scan inputs, lockup latches and scan outputs reached from a net.

        A scan output must be reached through an AND gate whose other
        input is the scan enable, so that it stays low outside shift mode.
        """
        found = []
        pending = [(net, 0, False)]
        seen = set()
        while pending:
            current, inversions, gated = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inversions, gated))
            for name, pin in self.loads.get(current, []):
                if pin == "SCD" and self.is_scan_flop(name):
                    found.append(("flop", name, inversions, gated))
                elif pin == "D" and self.is_lockup_latch(name):
                    found.append(("latch", name, inversions, gated))
                elif AND_MASTER.match(self.master(name)) and pin == "A" and self.reaches_scan_out(self.pin(name, "X")):
                    enable_name, enable_pin, enable_inversions = self.source(self.pin(name, "B"))
                    output = self.pin(name, "X")
                    if enable_name != "" or enable_pin != scan_enable or enable_inversions % 2:
                        found.append(("gate", name, inversions, gated))
                    elif output is not None:
                        pending.append((output, inversions, True))
                else:
                    step = self.through(name)
                    if step is not None and pin == step[0]:
                        output = self.pin(name, step[1])
                        if output is not None:
                            pending.append((output, inversions + step[2], gated))
        return found


def read_cell_pins(paths):
    pins = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            outputs = set(re.findall(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]+\]\s*)?(\w+)", match.group(2)))
            pins[match.group(1)] = outputs
            if re.search(r"\balways", match.group(2)):
                sequential.add(match.group(1))
    return pins, sequential


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ddmc")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--args-out", required=True)
    parser.add_argument("--list-out", required=True)
    options = parser.parse_args()

    cell_pins, sequential = read_cell_pins(options.cells)
    netlist = Netlist(options.netlist, options.top, cell_pins)
    faults = []

    scan_flops = sorted(name for name in netlist.instances if netlist.is_scan_flop(name))
    clock_of = {}
    gated_flops = defaultdict(int)
    for name in scan_flops:
        root, gates, inversions = netlist.clock_root(netlist.pin(name, "CLK"))
        clock_of[name] = root
        if root is None or root.startswith("logic") or inversions % 2:
            faults.append("flop %s is clocked from %s with %d inversions" % (name, root, inversions))
        for gate in gates:
            gated_flops[gate] += 1
        enable_name, enable_pin, enable_inversions = netlist.source(netlist.pin(name, "SCE"))
        if enable_name != "" or enable_pin != options.scan_enable or enable_inversions % 2:
            faults.append("flop %s has its scan enable from %s" % (name, enable_pin or enable_name))

    for gate, count in sorted(gated_flops.items()):
        enable_name, enable_pin, enable_inversions = netlist.source(netlist.pin(gate, "SCE"))
        if enable_name != "" or enable_pin != options.scan_enable or enable_inversions % 2:
            faults.append("clock gate %s in front of %d flops has no test enable from %s"
                          % (gate, count, options.scan_enable))

    other_sequential = [name for name in netlist.instances
                        if netlist.master(name) in sequential and not netlist.is_scan_flop(name)
                        and not netlist.is_lockup_latch(name) and not netlist.is_clock_gate(name)]
    for name in sorted(other_sequential):
        faults.append("sequential cell %s (%s) is not a scan flop" % (name, netlist.master(name)))

    # Trace each chain from its scan input
    chain_of = {}
    chains = []
    for chain in range(options.chains):
        scan_in = "scan_in[%d]" % chain
        if netlist.ports.get(scan_in) != "input":
            faults.append("no input port %s" % scan_in)
            chains.append(None)
            continue
        members = []
        latches = []
        inversions = 0
        pending_latch = None
        end = None
        net = scan_in
        while True:
            targets = netlist.shift_targets(net, options.scan_enable)
            if len(targets) != 1:
                described = ", ".join("%s %s" % (kind, name) for kind, name, _, _ in targets) or "nothing"
                faults.append("chain %d: net %s after %d flops shifts into %s" % (chain, net, len(members), described))
                break
            kind, name, steps, gated = targets[0]
            inversions += steps
            if kind == "gate":
                faults.append("chain %d: gate %s in front of the scan output is not enabled by %s"
                              % (chain, name, options.scan_enable))
                break
            if kind == "port":
                end = name
                if not gated:
                    faults.append("chain %d: scan output %s is not gated by %s" % (chain, name, options.scan_enable))
                break
            if kind == "latch":
                if pending_latch is not None:
                    faults.append("chain %d: two lockup latches in a row at %s" % (chain, name))
                pending_latch = name
                latches.append(name)
                net = netlist.pin(name, "Q")
                continue
            if name in chain_of:
                faults.append("chain %d: flop %s is already in chain %d" % (chain, name, chain_of[name]))
                break
            if members:
                previous = members[-1]
                if clock_of[previous] != clock_of[name] and pending_latch is None:
                    faults.append("chain %d: no lockup latch from %s (%s) to %s (%s)"
                                  % (chain, previous, clock_of[previous], name, clock_of[name]))
                if pending_latch is not None:
                    latch_clock, _, latch_inversions = netlist.clock_root(netlist.pin(pending_latch, "GATE_N"))
                    if latch_clock != clock_of[previous] or latch_inversions % 2:
                        faults.append("chain %d: lockup latch %s opens on %s, not on the launching clock %s"
                                      % (chain, pending_latch, latch_clock, clock_of[previous]))
                    reset_name, _, reset_inversions = netlist.source(netlist.pin(pending_latch, "RESET_B"))
                    reset_master = netlist.master(reset_name) if reset_name else ""
                    tied_high = (TIE_HIGH_MASTER.match(reset_master) and reset_inversions % 2 == 0) or \
                                (TIE_LOW_MASTER.match(reset_master) and reset_inversions % 2 == 1)
                    if not tied_high:
                        faults.append("chain %d: lockup latch %s reset is not tied high" % (chain, pending_latch))
            elif pending_latch is not None:
                faults.append("chain %d: lockup latch %s in front of the first flop" % (chain, pending_latch))
            pending_latch = None
            chain_of[name] = chain
            members.append(name)
            net = netlist.pin(name, "Q")
            if net is None:
                faults.append("chain %d: flop %s has no output net" % (chain, name))
                break

        if end is not None and end != "scan_out[%d]" % chain:
            faults.append("chain %d: starts at %s and ends at %s" % (chain, scan_in, end))
        if pending_latch is not None:
            faults.append("chain %d: lockup latch %s in front of the scan output" % (chain, pending_latch))
        if members and end is not None:
            last = members[-1]
            data_name, data_pin, _ = netlist.source(netlist.pin(last, "D"))
            data_master = netlist.master(data_name) if data_name else ""
            if SYNC_FIRST_NAME.search(last):
                faults.append("chain %d: ends on the synchronizer stage %s" % (chain, last))
            elif data_name and netlist.is_scan_flop(data_name) and clock_of[data_name] != clock_of[last]:
                faults.append("chain %d: ends on %s, which takes data from the other clock" % (chain, last))
            elif TIE_HIGH_MASTER.match(data_master) or TIE_LOW_MASTER.match(data_master):
                faults.append("chain %d: ends on %s, which takes a constant" % (chain, last))
        chains.append({"members": members, "latches": latches, "inversions": inversions, "end": end})

    missing = [name for name in scan_flops if name not in chain_of]
    if missing:
        faults.append("%d scan flops are in no chain, for example %s" % (len(missing), missing[0]))

    lengths = [len(c["members"]) for c in chains if c is not None]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chain lengths are not balanced: %s" % " ".join(str(n) for n in lengths))

    # Report
    for chain, record in enumerate(chains):
        if record is None:
            continue
        runs = []
        for name in record["members"]:
            if runs and runs[-1][0] == clock_of[name]:
                runs[-1][1] += 1
            else:
                runs.append([clock_of[name], 1])
        clocks = ", ".join("%s %d" % (clock, count) for clock, count in runs)
        last = record["members"][-1] if record["members"] else "none"
        print("SCAN chain %d: %d flops to %s, %s, %d lockup latches, %d inversions, last %s"
              % (chain, len(record["members"]), record["end"], clocks, len(record["latches"]),
                 record["inversions"], last))
    print("SCAN %d scan flops in the netlist, %d in chains, %d clock gates in front of %d of them"
          % (len(scan_flops), len(chain_of), len(gated_flops), sum(gated_flops.values())))

    with open(options.list_out, "w") as handle:
        for chain, record in enumerate(chains):
            if record is None:
                continue
            for position, name in enumerate(record["members"]):
                handle.write("%d %d %s %s\n" % (chain, position, clock_of[name], name))
    with open(options.args_out, "w") as handle:
        for chain, record in enumerate(chains):
            length = len(record["members"]) if record is not None else 0
            inverted = record["inversions"] % 2 if record is not None else 0
            handle.write("+scan_length_%d=%d +scan_invert_%d=%d\n" % (chain, length, chain, inverted))

    for fault in faults:
        print("SCAN FAULT: %s" % fault)
    if faults:
        print("SCAN TRACE FAIL: %d faults" % len(faults))
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
