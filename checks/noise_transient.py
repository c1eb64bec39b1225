#!/usr/bin/env python3
# ----------------------------------------------------------------
# noise_transient.py  Transient glitch simulation of quiet nets
# ----------------------------------------------------------------

import argparse
import glob
import itertools
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

KIT       = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SPICEINIT = KIT / "libs.tech/ngspice/.spiceinit"
MODELS    = KIT / "libs.tech/ngspice/models/cornerMOSlv.lib"
CELLS     = KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
SRAM_LIBS = KIT / "libs.ref/sg13g2_sram/lib"
LIB_DIR   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
NGSPICE   = os.environ.get("NOISE_TRANSIENT_NGSPICE", "ngspice")

# name: MOS section, supply, temperature, parasitic corner
CORNERS = {
    "slow":    ("mos_ss", 1.08, 125, "slow"),
    "fast":    ("mos_ff", 1.32, -40, "fast"),
    "sf_slow": ("mos_sf", 1.08, 125, "slow"),
    "fs_slow": ("mos_fs", 1.08, 125, "slow"),
    "sf_fast": ("mos_sf", 1.32, -40, "fast"),
    "fs_fast": ("mos_fs", 1.32, -40, "fast"),
}
SPEF_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Input edges are 0 to 100% ramps of this length, about a 30 ps 20-80%
# edge, near the sharpest output edge of the kit's strong buffers.
RAMP       = 50e-12
EDGE       = 2.5e-9
SETTLE     = 0.2e-9
STOP       = 6.5e-9
STEP       = 10e-12
SMALL      = 0.25
MOVE       = 0.10
BASELINE   = 0.01
FLOOR      = 0.002

# Inputs of a stage that are not the measured pin, and every input of a
# sequential aggressor that is not its data or clock
TIES = {"RESET_B": 1, "SET_B": 1, "SCE": 0, "SCD": 0, "TE_B": 0, "D": 0, "CLK": 0, "GATE": 1, "GATE_N": 0}
FLOP_CLOCKS = ("CLK",)
LATCH_ENABLES = {"GATE": 1, "GATE_N": 0}
STAND_IN = "sg13g2_buf_4"


class Failure(Exception):
    pass


def clean(name):
    return name.replace("\\", "").strip()


def node_name(text):
    return "n" + re.sub(r"[^A-Za-z0-9_]", "_", text.lstrip("*"))


# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------
def read_liberty(paths):
    """Direction, function and capacitance of every cell pin."""
    cells = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match[1], {})
                    pin = None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match and cell is not None:
                    pin = cell.setdefault(match[1], {"direction": "", "function": "", "cap": None})
                    continue
                if pin is None:
                    continue
                match = re.match(r'\s*(direction|function|capacitance)\s*:\s*"?([^";]*)"?\s*;', line)
                if match:
                    key, value = match[1], match[2].strip()
                    if key == "capacitance":
                        if pin["cap"] is None:
                            pin["cap"] = float(value)
                    else:
                        pin[key] = value
    return cells


def evaluate(function, values):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m[1] if m[1] in ("not", "and", "or") else str(bool(values[m[1]])), text)
    return bool(eval(text, {"__builtins__": {}}))


def inputs_of(liberty, cell):
    return [pin for pin, data in liberty[cell].items() if data["direction"] == "input"]


def sensitize(liberty, cell, output):
    """Input that moves the output, its polarity, and the others' values."""
    function = liberty[cell][output]["function"]
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", function)))
    for pin in names:
        others = [name for name in names if name != pin]
        for values in itertools.product((0, 1), repeat=len(others)):
            bias = dict(zip(others, values))
            low, high = evaluate(function, {**bias, pin: 0}), evaluate(function, {**bias, pin: 1})
            if low != high:
                return pin, high, bias
    return None


def holding_inputs(liberty, cell, output, level):
    function = liberty[cell][output]["function"]
    names = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", function)))
    if not names or "IQ" in names:
        raise Failure(f"{cell}/{output} is not combinational and cannot hold a victim")
    for values in itertools.product((0, 1), repeat=len(names)):
        bias = dict(zip(names, values))
        if evaluate(function, bias) == bool(level):
            return bias
    raise Failure(f"{cell}/{output} never drives {level}")


# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------
def read_netlist(path):
    """Master and pin connections of every instance."""
    text = Path(path).read_text()
    body = text.split(";")
    instances = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
    for statement in body:
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("module", "input", "output", "wire", "inout",
                                                             "endmodule", "assign"):
            continue
        match = pattern.match(statement)
        if not match:
            continue
        master, name, ports = match[1], clean(match[2]), match[3]
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", ports):
            if value.startswith("{"):
                # Bus bits are listed from the most significant down
                bits = [clean(bit) for bit in value[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = clean(value)
        instances[name] = (master, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# ----------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


class Spef:
    def __init__(self, path, cap_scale=1.0):
        self.path = path
        self.text = Path(path).read_text(errors="replace")
        header = self.text[:5000]
        cap = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", header, re.M)
        res = re.search(r"^\*R_UNIT\s+(\S+)\s+(\S+)", header, re.M)
        if not cap or not res:
            raise Failure(f"{path}: no C_UNIT or R_UNIT")
        self.cap_unit = float(cap[1]) * UNITS[cap[2].upper()] * cap_scale
        self.res_unit = float(res[1]) * UNITS[res[2].upper()]
        start = self.text.find("*NAME_MAP")
        first = self.text.find("\n*D_NET")
        if first < 0:
            raise Failure(f"{path}: no D_NET section")
        self.names = {}
        for match in re.finditer(r"^\*(\d+)\s+(\S+)\s*$", self.text[start:first], re.M):
            self.names["*" + match[1]] = clean(match[2])
        self.ids = {name: key for key, name in self.names.items()}
        self.sections = {}
        for match in re.finditer(r"^\*D_NET\s+(\S+)\s", self.text, re.M):
            self.sections[self.names.get(match[1], clean(match[1]))] = match.start()

    def net(self, name):
        if name not in self.sections:
            raise Failure(f"{self.path}: no D_NET for {name}")
        start = self.sections[name]
        end = self.text.find("*END", start)
        lines = self.text[start:end].splitlines()
        record = {"name": name, "pins": [], "driver": None, "ground": [], "coupling": [], "res": []}
        part = None
        for line in lines[1:]:
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
                continue
            if part == "*CONN" and words[0] in ("*I", "*P"):
                pin = words[1]
                record["pins"].append((pin, words[2], words[0] == "*P"))
                if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"):
                    record["driver"] = pin
            elif part == "*CAP" and len(words) == 3:
                record["ground"].append((words[1], float(words[2]) * self.cap_unit))
            elif part == "*CAP" and len(words) == 4:
                record["coupling"].append((words[1], words[2], float(words[3]) * self.cap_unit))
            elif part == "*RES" and len(words) == 4:
                record["res"].append((words[1], words[2], float(words[3]) * self.res_unit))
            else:
                raise Failure(f"{self.path}: unparsed line in {name}: {line.strip()}")
        if record["driver"] is None:
            raise Failure(f"{self.path}: {name} has no driver")
        return record

    def pin_parts(self, node):
        """Instance (or port) name and pin of a SPEF pin node."""
        head, _, pin = node.rpartition(":")
        if not head:
            return self.names.get(node, node), None
        return self.names.get(head, head), pin


def node_net(spef, instances, node, own_net):
    """Net that a SPEF node belongs to."""
    head, _, tail = node.rpartition(":")
    if not head:
        return spef.names.get(node, clean(node))
    name = spef.names.get(head, clean(head))
    if name in spef.sections:
        return name
    if name in instances:
        net = instances[name][1].get(tail)
        if net is None:
            raise Failure(f"{spef.path}: {name} has no pin {tail} in the netlist")
        return net
    raise Failure(f"{spef.path}: node {node} near {own_net} belongs to no net")


# ----------------------------------------------------------------
# Quiet nets of the check's tables
# ----------------------------------------------------------------
def read_switching(folder, corner):
    """Nets with an edge in either mode at a corner."""
    switching = set()
    seen = set()
    for mode in ("func", "shift"):
        path = Path(folder) / f"nets_{corner}_{mode}.tsv"
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("# corner"):
            raise Failure(f"{path}: not a net table")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) < 3 or fields[0] not in ("net", "victim"):
                raise Failure(f"{path}:{number}: unparsed line")
            name = clean(fields[1])
            seen.add(name)
            if fields[2] != "-":
                switching.add(name)
    return switching, seen


def read_report(path):
    """Static estimates of the noise report: net to its row."""
    rows = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("net ") and "largest aggressor" in line:
            inside = True
            continue
        if inside and not line.strip():
            break
        if inside:
            fields = line.split()
            rows[fields[0]] = {("slow", "signoff"): float(fields[2]), ("slow", "router"): float(fields[4]),
                               ("fast", "signoff"): float(fields[6]), ("fast", "router"): float(fields[8]),
                               "worst": max(float(fields[index]) for index in (2, 4, 6, 8))}
    if not rows:
        raise Failure(f"{path}: no net rows")
    return rows


def read_router(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failure(f"{path}: unparsed line {line}")
        figures[clean(fields[0])] = max(float(fields[1]), figures.get(clean(fields[0]), 0.0))
    return figures


def read_stage_nodes(path):
    nodes = defaultdict(set)
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    columns = lines[0].split(",") if lines else []
    if "stage_node" not in columns or columns[:2] != ["cell", "pin"]:
        raise Failure(f"{path}: no stage_node column")
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(columns, line.split(",")))
        if len(fields) != len(columns):
            raise Failure(f"{path}:{number}: unparsed line")
        nodes[(fields["cell"], fields["pin"])].add(fields["stage_node"])
    return nodes


# ----------------------------------------------------------------
# Cell netlists
# ----------------------------------------------------------------
def read_cells(path):
    cells, name, lines = {}, None, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name, lines = words[1], [line]
        elif words and words[0].lower() == ".ends" and name:
            cells[name] = {"ports": lines[0].split()[2:], "text": "\n".join(lines + [line])}
            name = None
        elif name:
            lines.append(line)
    return cells


# ----------------------------------------------------------------
# Deck
# ----------------------------------------------------------------
class Deck:
    def __init__(self, vdd):
        self.vdd = vdd
        self.lines = []
        self.count = defaultdict(int)
        self.used = set()

    def add(self, kind, *fields):
        self.count[kind] += 1
        self.lines.append(f"{kind}{self.count[kind]} " + " ".join(str(field) for field in fields))

    def level(self, value):
        return "vdd" if value else "0"

    def ramp(self, node, start, rising, extra=()):
        """PWL source on a node: one edge at start, and any earlier edges."""
        edges = sorted(list(extra) + [(start, rising)])
        value = 0.0 if edges[0][1] else self.vdd
        points = [(0.0, value)]
        for at, up in edges:
            points.append((at, value))
            value = self.vdd if up else 0.0
            points.append((at + RAMP, value))
        self.add("V", node, 0, "PWL(" + " ".join(f"{t:.4e} {v:g}" for t, v in points) + ")")


def cell_instance(deck, cells, master, name, ports):
    if master not in cells:
        raise Failure(f"no kit netlist for {master}")
    deck.used.add(master)
    nodes = []
    for port in cells[master]["ports"]:
        if port == "VDD":
            nodes.append("vdd")
        elif port == "VSS":
            nodes.append("0")
        else:
            nodes.append(ports.get(port, f"{name}_{port}"))
    deck.lines.append(f"X{name} " + " ".join(nodes) + f" {master}")


def build_case(case, spef, instances, liberty, cells, switching, stage_nodes, edges=None):
    """Deck of one victim at one corner, level and parasitic source."""
    victim, level, corner = case["victim"], case["level"], case["corner"]
    section, vdd, temperature, _ = CORNERS[corner]
    deck = Deck(vdd)
    record = spef.net(victim)
    rising = not level

    # Victim network and the nets coupled to it
    nodes = {}

    def spice(node):
        return nodes.setdefault(node, node_name(node))

    coupled = defaultdict(float)
    victim_nodes = {pin for pin, _, _ in record["pins"]}
    for first, second, value in record["coupling"]:
        if node_net(spef, instances, first, victim) == victim or first in victim_nodes:
            own, other = first, second
        else:
            own, other = second, first
        coupled[node_net(spef, instances, other, victim)] += value
    switched = sorted((net for net in coupled if net in switching and net in spef.sections and coupled[net] > 0),
                      key=lambda net: -coupled[net])
    total = sum(coupled[net] for net in switched)
    # The smallest aggressors, together under a quarter of the switching
    # coupling, are ideal ramps on their coupling capacitors, to keep the
    # decks small.
    aggressors, ramps, running = [], [], 0.0
    for net in switched:
        if running < (1.0 - SMALL) * total or not aggressors:
            aggressors.append(net)
        else:
            ramps.append(net)
        running += coupled[net]
    aggressors.sort()
    quiet = sorted(net for net in coupled if net not in aggressors and net not in ramps)
    quiet_cap = sum(coupled[net] for net in quiet)

    deck.lines.append("* victim " + victim)
    for first, second, value in record["res"]:
        deck.add("R", spice(first), spice(second), f"{max(value, 1e-3):.6g}")
    for node, value in record["ground"]:
        if value > 0:
            deck.add("C", spice(node), 0, f"{value:.6g}")
    aggressor_set, ramp_set = set(aggressors), set(ramps)
    for first, second, value in record["coupling"]:
        if node_net(spef, instances, first, victim) == victim or first in victim_nodes:
            own, other = first, second
        else:
            own, other = second, first
        other_net = node_net(spef, instances, other, victim)
        if other_net in aggressor_set:
            deck.add("C", spice(own), spice(other), f"{value:.6g}")
        elif other_net in ramp_set and value > 0:
            deck.add("C", spice(own), "ideal_ramp", f"{value:.6g}")
        elif value > 0:
            deck.add("C", spice(own), 0, f"{value:.6g}")

    # Holding driver
    driver = record["driver"]
    owner, pin = spef.pin_parts(driver)
    if pin is None or owner not in instances:
        master = STAND_IN
        holder_pins = {"A": deck.level(level), "X": spice(driver)}
        holder_note = f"port {owner} held by a {STAND_IN} stand-in"
    else:
        master = instances[owner][0]
        bias = holding_inputs(liberty, master, pin, level)
        holder_pins = {name: deck.level(value) for name, value in bias.items()}
        holder_pins[pin] = spice(driver)
        holder_note = f"{owner}/{pin} {master}"
    cell_instance(deck, cells, master, "hold", holder_pins)

    # Receivers
    probes = []
    receivers = []
    for index, (node, direction, is_port) in enumerate(record["pins"]):
        if node == driver:
            continue
        owner, pin = spef.pin_parts(node)
        if pin is None or owner not in instances:
            raise Failure(f"{victim}: receiving pin {node} is not a cell pin")
        master = instances[owner][0]
        ties = {name: deck.level(TIES.get(name, 0)) for name in inputs_of(liberty, master) if name != pin}
        ties[pin] = spice(node)
        label = f"r{index}"
        cell_instance(deck, cells, master, label, ties)
        stages = sorted(stage_nodes.get((master, pin), ()))
        if not stages:
            stages = [port for port in cells[master]["ports"] if liberty[master].get(port, {}).get("direction") == "output"]
        stage_probes = []
        for stage in stages:
            if stage in cells[master]["ports"]:
                stage_probes.append((stage, f"{label}_{stage}"))
            else:
                stage_probes.append((stage, f"x{label}.{stage}"))
        receivers.append({"pin": f"{owner}/{pin}", "cell": master, "node": spice(node), "stages": stage_probes})
    if not receivers:
        raise Failure(f"{victim}: no receiving pin")

    # Aggressor networks, each with its driver switching towards the far rail
    drivers = []
    done = set()
    for position, net in enumerate(aggressors):
        other = spef.net(net)
        own_nodes = {pin for pin, _, _ in other["pins"]}
        deck.lines.append("* aggressor " + net)
        for first, second, value in other["res"]:
            deck.add("R", spice(first), spice(second), f"{max(value, 1e-3):.6g}")
        for node, value in other["ground"]:
            if value > 0:
                deck.add("C", spice(node), 0, f"{value:.6g}")
        for first, second, value in other["coupling"]:
            first_net = net if first in own_nodes else node_net(spef, instances, first, net)
            own, far = (first, second) if first_net == net else (second, first)
            far_net = node_net(spef, instances, far, net)
            if far_net == victim:
                continue
            if far_net in aggressor_set and far_net != net:
                key = tuple(sorted((own, far)))
                if key in done:
                    continue
                done.add(key)
                deck.add("C", spice(own), spice(far), f"{value:.6g}")
            elif value > 0:
                deck.add("C", spice(own), 0, f"{value:.6g}")
        for node, direction, is_port in other["pins"]:
            if node == other["driver"] or is_port:
                continue
            owner, pin = spef.pin_parts(node)
            master = instances.get(owner, ("", {}))[0]
            pins = liberty.get(master, {})
            cap = pins.get(pin, {}).get("cap")
            if cap is None:
                cap = pins.get(pin.split("[")[0], {}).get("cap")
            if cap is None:
                raise Failure(f"{net}: no Liberty capacitance for {master}/{pin} at {node}")
            if cap > 0:
                deck.add("C", spice(node), 0, f"{cap * 1e-12:.6g}")
        drivers.append(aggressor_driver(deck, cells, liberty, spef, instances, net, other["driver"], spice,
                                        rising, position, (edges or {}).get(net, EDGE)))

    if ramps:
        latest = max((edges or {}).values(), default=EDGE)
        deck.ramp("ideal_ramp", latest - RAMP / 2, rising)

    # Supplies and control
    probe_list = [receiver["node"] for receiver in receivers]
    probe_list += [probe for receiver in receivers for _, probe in receiver["stages"]]
    probe_list += [item["node"] for item in drivers]
    text = [f"* noise transient {victim} {corner} {case['source']} held {'high' if level else 'low'}",
            f".lib {MODELS} {section}",
            f".temp {temperature}",
            f"Vdd vdd 0 {vdd}"]
    text += [cells[name]["text"] for name in sorted(deck.used)]
    text += deck.lines
    text += [".options method=gear",
             ".control",
             "set num_threads=1",
             "set wr_singlescale",
             f"tran {STEP} {STOP}",
             "wrdata wave.txt " + " ".join(f"v({node})" for node in probe_list),
             ".endc",
             ".end"]
    info = {"receivers": receivers, "drivers": drivers, "probes": probe_list, "aggressors": aggressors,
            "quiet_cap": quiet_cap, "coupled_cap": sum(coupled.values()), "holder": holder_note,
            "switching_cap": sum(coupled[net] for net in aggressors + ramps), "ramps": ramps,
            "ramp_cap": sum(coupled[net] for net in ramps)}
    return "\n".join(text) + "\n", info


def aggressor_driver(deck, cells, liberty, spef, instances, net, driver, spice, rising, position, edge):
    owner, pin = spef.pin_parts(driver)
    label = f"a{position}"
    note = ""
    master = instances.get(owner, ("", {}))[0] if pin is not None else ""
    if master not in cells or master not in liberty:
        note = f"{owner} {'port' if pin is None else master} driven by a {STAND_IN} stand-in"
        master, pin = STAND_IN, "X"
    function = liberty[master][pin]["function"]
    ports = {pin: spice(driver)}
    if function in ("0", "1"):
        raise Failure(f"{net} is driven by a tie cell but has an edge")
    if "IQ" in function:
        inverted = function.strip() == "IQN"
        final = (not rising) if inverted else rising
        clock = next((name for name in FLOP_CLOCKS if name in liberty[master]), None)
        enable = next((name for name in LATCH_ENABLES if name in liberty[master]), None)
        for name in inputs_of(liberty, master):
            ports[name] = deck.level(TIES.get(name, 0))
        if clock:
            # Load the opposite value with a first clock pulse, then clock
            # the aligned edge in.
            deck.add("V", f"{label}_clk", 0, "PWL(" + " ".join(f"{t:.4e} {v:g}" for t, v in (
                (0, 0), (0.2e-9, 0), (0.2e-9 + RAMP, deck.vdd), (0.7e-9, deck.vdd), (0.7e-9 + RAMP, 0),
                (edge, 0), (edge + RAMP, deck.vdd))) + ")")
            deck.ramp(f"{label}_d", 1.0e-9, final)
            ports[clock] = f"{label}_clk"
            ports["D"] = f"{label}_d"
            source = f"{clock} rise"
        elif enable:
            ports[enable] = deck.level(LATCH_ENABLES[enable])
            deck.ramp(f"{label}_d", edge, final)
            ports["D"] = f"{label}_d"
            source = "D"
        else:
            raise Failure(f"{net}: sequential driver {master} has no clock")
    elif "int_GATE" in function or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        for name in inputs_of(liberty, master):
            ports[name] = deck.level(TIES.get(name, 0))
        if rising:
            deck.ramp(f"{label}_clk", edge, True)
        else:
            deck.ramp(f"{label}_clk", edge, False, [(0.2e-9, True)])
        ports["CLK"] = f"{label}_clk"
        source = "CLK"
    else:
        found = sensitize(liberty, master, pin)
        if found is None:
            raise Failure(f"{net}: no input of {master} moves {pin}")
        moving, positive, bias = found
        for name in inputs_of(liberty, master):
            ports[name] = deck.level(bias.get(name, 0))
        deck.ramp(f"{label}_in", edge, rising if positive else not rising)
        ports[moving] = f"{label}_in"
        source = moving
    cell_instance(deck, cells, master, label, ports)
    return {"net": net, "node": spice(driver), "cell": master, "input": source, "note": note}


# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------
def run_deck(folder, text, columns):
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(SPICEINIT, folder / ".spiceinit")
    (folder / "deck.cir").write_text(text)
    wave = folder / "wave.txt"
    if wave.exists():
        wave.unlink()
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(KIT.parent), OMP_NUM_THREADS="1")
    started = time.time()
    try:
        run = subprocess.run([NGSPICE, "-b", "deck.cir", "-o", "deck.log"], cwd=folder, env=environment,
                             stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise Failure(f"ngspice on {folder}/deck.cir ran out of time")
    elapsed = time.time() - started
    log = (folder / "deck.log").read_text(errors="replace") if (folder / "deck.log").exists() else ""
    errors = [line.strip() for line in log.splitlines() + run.stderr.splitlines()
              if re.search(r"\berror\b|timestep too small|singular matrix|no convergence|aborted", line, re.I)]
    if run.returncode != 0 or errors or not wave.exists():
        raise Failure(f"ngspice on {folder}/deck.cir: exit {run.returncode}, {(errors or ['no waveform written'])[0]}")
    try:
        data = np.loadtxt(wave, ndmin=2)
    except ValueError as error:
        raise Failure(f"unparsed waveform in {folder}: {error}")
    if data.shape[1] != columns + 1 or data[-1, 0] < STOP * 0.999:
        raise Failure(f"waveform in {folder} has {data.shape[1]} columns for {columns} probes, ends at {data[-1, 0]:.3g} s")
    if not np.all(np.isfinite(data)):
        raise Failure(f"waveform in {folder} is not finite")
    return data[:, 0], data[:, 1:], elapsed


def crossing(time_axis, wave, threshold, after):
    mask = time_axis >= after
    values, times = wave[mask], time_axis[mask]
    above = values > threshold
    change = np.flatnonzero(above[1:] != above[:-1])
    if len(change) == 0:
        return None
    k = change[-1]
    return times[k] + (threshold - values[k]) * (times[k + 1] - times[k]) / (values[k + 1] - values[k])


def glitch(time_axis, wave, level, vdd, start):
    """Peak away from the held rail, share of the supply, and its width at half the peak."""
    rail = vdd if level else 0.0
    deviation = np.abs(wave - rail) / vdd
    before = deviation[np.searchsorted(time_axis, start)]
    if before > BASELINE:
        raise Failure(f"victim sits {before:.3f} of the supply off its rail before the edge")
    mask = time_axis >= start
    times, values = time_axis[mask], deviation[mask]
    peak_index = int(np.argmax(values))
    peak = float(values[peak_index])
    if peak < FLOOR:
        return peak, None
    half = peak / 2
    left = peak_index
    while left > 0 and values[left] >= half:
        left -= 1
    right = peak_index
    while right < len(values) - 1 and values[right] >= half:
        right += 1
    if values[right] >= half:
        raise Failure("glitch has not fallen to half its peak by the end of the run")

    def cross(a, b):
        return times[a] + (half - values[a]) * (times[b] - times[a]) / (values[b] - values[a])
    return peak, cross(right - 1, right) - cross(left, left + 1)


def simulate(case, spef, instances, liberty, cells, switching, stage_nodes, work):
    vdd = CORNERS[case["corner"]][1]
    folder = work / case["name"]

    # First run: aligned inputs; the drivers' delays set the second run's edges
    text, info = build_case(case, spef, instances, liberty, cells, switching, stage_nodes)
    time_axis, waves, first_time = run_deck(folder / "align", text, len(info["probes"]))
    offset = len(info["receivers"]) + sum(len(receiver["stages"]) for receiver in info["receivers"])
    edges, delays = {}, {}
    for index, item in enumerate(info["drivers"]):
        cross = crossing(time_axis, waves[:, offset + index], vdd / 2, EDGE - SETTLE)
        if cross is None:
            raise Failure(f"{case['name']}: aggressor {item['net']} driver never switched")
        delays[item["net"]] = cross - EDGE
    latest = max(delays.values(), default=0.0)
    for net, delay in delays.items():
        edges[net] = EDGE + latest - delay

    # Second run: driver outputs aligned at their half-supply crossing
    text, info = build_case(case, spef, instances, liberty, cells, switching, stage_nodes, edges)
    time_axis, waves, second_time = run_deck(folder / "aligned", text, len(info["probes"]))
    spread = []
    for index, item in enumerate(info["drivers"]):
        cross = crossing(time_axis, waves[:, offset + index], vdd / 2, EDGE - SETTLE)
        if cross is None:
            raise Failure(f"{case['name']}: aggressor {item['net']} driver never switched after alignment")
        spread.append(cross)
    rows = []
    column = 0
    stage_column = len(info["receivers"])
    start = EDGE - SETTLE
    for receiver in info["receivers"]:
        peak, width = glitch(time_axis, waves[:, column], case["level"], vdd, start)
        column += 1
        moves = []
        for stage, _ in receiver["stages"]:
            wave = waves[:, stage_column]
            stage_column += 1
            index = np.searchsorted(time_axis, start)
            moves.append((stage, float(np.max(np.abs(wave[index:] - wave[index])) / vdd)))
        stage, move = max(moves, key=lambda item: item[1])
        rows.append({"pin": receiver["pin"], "cell": receiver["cell"], "peak": peak, "width": width,
                     "stage": stage, "move": move})
    return {"case": case, "rows": rows, "info": info, "time": first_time + second_time,
            "spread": (max(spread) - min(spread)) if spread else 0.0}


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Transient glitch simulation of quiet nets")
    parser.add_argument("--layout", type=Path, required=True, help="layout folder with final.v")
    parser.add_argument("--parasitics", type=Path, required=True, help="folder of the sign-off's corner SPEFs")
    parser.add_argument("--router-spef", type=Path, required=True, help="the router's coupled extraction")
    parser.add_argument("--tables", type=Path, required=True, help="noise check folder: nets tables, noise.rpt, router.tsv")
    parser.add_argument("--margins", type=Path, required=True, help="noise margin table with the stage nodes")
    parser.add_argument("--victim", action="append", required=True, metavar="NET[:high|low]")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--level", action="append", choices=("high", "low"))
    parser.add_argument("--source", action="append", choices=("signoff", "router"))
    parser.add_argument("--name", default="", help="name of the layout in the table")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)
    levels = args.level or ["high", "low"]
    sources = args.source or ["signoff", "router"]
    name = args.name or args.layout.name
    started = time.time()

    if not shutil.which(NGSPICE):
        raise Failure(f"{NGSPICE} is not on PATH")
    for path in (SPICEINIT, MODELS, CELLS, args.layout / "final.v", args.router_spef, args.margins,
                 args.tables / "noise.rpt", args.tables / "router.tsv"):
        if not path.exists():
            raise Failure(f"{path} is missing")
    for model in sorted({CORNERS[corner][0] for corner in corners}):
        if not re.search(rf"^\.LIB\s+{model}\s*$", MODELS.read_text(), re.M | re.I):
            raise Failure(f"{MODELS} has no section {model}")

    # Inputs
    instances = read_netlist(args.layout / "final.v")
    cells = read_cells(CELLS)
    stage_nodes = read_stage_nodes(args.margins)
    report = read_report(args.tables / "noise.rpt")
    router = read_router(args.tables / "router.tsv")
    victims = []
    for text in args.victim:
        victim, _, level = text.partition(":")
        if level and level not in ("high", "low"):
            raise Failure(f"victim {text}: the level is high or low")
        victims.append((victim, [level] if level else levels))
    args.victim = [victim for victim, _ in victims]
    for victim in args.victim:
        if victim not in report:
            raise Failure(f"{victim} is not in {args.tables / 'noise.rpt'}")
    rc_corners = sorted({CORNERS[corner][3] for corner in corners})
    liberty, switching, spefs = {}, {}, {}
    for rc in rc_corners:
        paths = [LIB_DIR / f"sg13g2_stdcell_{SPEF_CORNER[rc]}.lib"]
        paths += sorted(glob.glob(str(SRAM_LIBS / f"*_{'slow_1p08V_125C' if rc == 'slow' else 'fast_1p32V_m55C'}.lib")))
        liberty[rc] = read_liberty(paths)
        switching[rc], seen = read_switching(args.tables, rc)
        signoff = Spef(args.parasitics / f"{SPEF_CORNER[rc]}.spef")
        # The router's extraction is nominal; the sign-off's unit scales it
        # to the corner, as in the noise check.
        scale = signoff.cap_unit / UNITS["PF"]
        spefs[(rc, "signoff")] = signoff
        spefs[(rc, "router")] = Spef(args.router_spef, scale)
        for victim in args.victim:
            for source in sources:
                if victim not in spefs[(rc, source)].sections:
                    raise Failure(f"{victim} has no D_NET in {spefs[(rc, source)].path}")

    # Cases
    cases = []
    for victim, victim_levels in victims:
        for corner in corners:
            for source in sources:
                for level in victim_levels:
                    cases.append({"victim": victim, "corner": corner, "source": source, "level": 1 if level == "high" else 0,
                                  "name": f"{victim}.{corner}.{source}.{level}"})
    args.out.mkdir(parents=True, exist_ok=True)
    work = args.out / "decks"

    def job(case):
        rc = CORNERS[case["corner"]][3]
        try:
            return simulate(case, spefs[(rc, case["source"])], instances, liberty[rc], cells, switching[rc],
                            stage_nodes, work)
        except Failure as error:
            return {"case": case, "error": str(error)}

    with ThreadPoolExecutor(max(1, min(args.jobs, 4))) as pool:
        results = list(pool.map(job, cases))

    # Table
    failures = [result for result in results if "error" in result]
    header = ["victim", "layout", "corner", "source", "level", "pin", "cell", "peak", "width_ps", "stage",
              "stage_move", "moves", "static", "static_worst", "router", "aggressors", "coupling_ff", "seconds"]
    lines = ["# Generated by checks/noise_transient.py", "\t".join(header)]
    moved = []
    for result in results:
        case = result["case"]
        if "error" in result:
            continue
        rc = CORNERS[case["corner"]][3]
        static = report[case["victim"]][(rc, case["source"])]
        info = result["info"]
        for row in result["rows"]:
            values = [row["peak"], row["move"]] + ([row["width"]] if row["width"] is not None else [])
            if not all(np.isfinite(values)):
                failures.append({"case": case, "error": f"measurement at {row['pin']} is not finite"})
                continue
            flag = "y" if row["move"] > MOVE else "n"
            if flag == "y":
                moved.append((case["name"], row["pin"], row["move"]))
            lines.append("\t".join([case["victim"], name, case["corner"], case["source"],
                                    "high" if case["level"] else "low", row["pin"], row["cell"],
                                    f"{row['peak']:.3f}", f"{row['width'] * 1e12:.0f}" if row["width"] is not None else "-", row["stage"],
                                    f"{row['move']:.3f}", flag, f"{static:.3f}", f"{report[case['victim']]['worst']:.3f}",
                                    f"{router[case['victim']]:.2f}" if case["victim"] in router else "-",
                                    f"{len(info['aggressors'])}+{len(info['ramps'])}", f"{info['switching_cap'] * 1e15:.1f}",
                                    f"{result['time']:.0f}"]))
    (args.out / "transient.tsv").write_text("\n".join(lines) + "\n")

    notes = []
    for result in results:
        if "error" in result:
            continue
        info = result["info"]
        notes.append(f"{result['case']['name']}: holder {info['holder']}, {len(info['aggressors'])} driven aggressors "
                     f"and {len(info['ramps'])} ideal ramps, {info['switching_cap'] * 1e15:.2f} fF switching of which "
                     f"{info['ramp_cap'] * 1e15:.2f} fF on ramps, quiet {info['quiet_cap'] * 1e15:.2f} fF, "
                     f"aligned within {result['spread'] * 1e12:.1f} ps, {result['time']:.1f} s")
        for item in info["drivers"]:
            if item["note"]:
                notes.append(f"  {item['net']}: {item['note']}")
    (args.out / "notes.txt").write_text("\n".join(notes) + "\n")

    worst = {}
    for result in results:
        if "error" in result:
            continue
        key = (result["case"]["victim"], result["case"]["source"])
        peak = max(row["peak"] for row in result["rows"])
        if peak > worst.get(key, (0, ""))[0]:
            worst[key] = (peak, result["case"]["corner"] + " " + ("high" if result["case"]["level"] else "low"))
    print(f"NOISE TRANSIENT layout {name}: {len(cases)} cases, {len(cases) - len(failures)} simulated, "
          f"{time.time() - started:.0f} s")
    for (victim, source), (peak, where) in sorted(worst.items()):
        print(f"  {victim:<32} {source:<8} worst peak {peak:.3f} of the supply ({where})")
    for case_name, pin, move in moved:
        print(f"STAGE MOVED {case_name} {pin} by {move:.3f} of the supply")
    print(f"NOISE TRANSIENT stage outputs moved: {'yes, ' + str(len(moved)) + ' pins' if moved else 'none'} "
          f"(threshold {MOVE:.2f} of the supply)")
    for result in failures:
        print(f"FAULT {result['case']['name']}: {result['error']}")
    if failures:
        print(f"CHECK FAIL: {len(failures)} of {len(cases)} cases have no complete measurement")
        return 1
    print(f"CHECK PASS: every victim and corner simulated and measured ({len(cases)} cases)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
