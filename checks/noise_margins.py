#!/usr/bin/env python3
# ----------------------------------------------------------------
# noise_margins.py  Static noise margins of cell input pins
# ----------------------------------------------------------------

import argparse
import itertools
import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

KIT       = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SPICEINIT = KIT / "libs.tech/ngspice/.spiceinit"
MODELS    = KIT / "libs.tech/ngspice/models/cornerMOSlv.lib"
CELLS     = KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
MOS       = ("sg13_lv_nmos", "sg13_lv_pmos")
RAILS     = ("VDD", "VSS")
STEP      = 0.001

PINS = """
sg13g2_buf_1/A sg13g2_buf_2/A sg13g2_buf_4/A sg13g2_buf_8/A sg13g2_buf_16/A
sg13g2_dlygate4sd1_1/A sg13g2_dlygate4sd2_1/A sg13g2_dlygate4sd3_1/A sg13g2_and2_1/B sg13g2_mux2_1/A1
sg13g2_nand2_1/B sg13g2_nand2b_1/B sg13g2_o21ai_1/B1
sg13g2_sdfrbpq_1/RESET_B sg13g2_sdfrbpq_1/SCE sg13g2_sdfrbpq_1/CLK
sg13g2_sdfrbpq_2/RESET_B sg13g2_sdfrbpq_2/SCE sg13g2_sdfrbpq_2/CLK
sg13g2_slgcp_1/CLK sg13g2_slgcp_1/SCE
sg13g2_inv_1/A sg13g2_inv_2/A sg13g2_inv_4/A sg13g2_mux2_2/A1 sg13g2_nand2_1/A
sg13g2_nand2_2/A sg13g2_nand2_2/B sg13g2_nand2b_2/B
""".split()

# Supply and temperature ranges of the block, taken with every plain
# MOS corner of cornerMOSlv.lib
SUPPLIES     = (1.08, 1.32)
TEMPERATURES = (-40, 125)

# corner: supply, temperature, section of cornerMOSlv.lib
CORNERS = {}

# Latch nodes are tied to a rail in the decks. This opens every loop,
# so a stage fed by stored state is swept with each stored value and
# the sweep never flips a latch.
STATE = {"sg13g2_sdfrbpq": ("net4", "net5"),
         "sg13g2_slgcp":   ("int_GATE",)}


def fail(message):
    raise SystemExit("NOISE MARGINS FAIL: " + message)


# Mismatch and statistical sections are left out, as they are the same
# corners with random variation added.
def model_sections(path):
    found = re.findall(r"^\s*\.lib\s+(mos_[a-z]{2})\s*$", path.read_text(), re.I | re.M)
    if not found:
        fail("%s has no MOS corner section" % path)
    return list(dict.fromkeys(section.lower() for section in found))


def corner_name(vdd, temperature, section):
    return "%s_%sV_%sC" % (section[len("mos_"):], ("%.2f" % vdd).replace(".", "p"),
                           ("%g" % temperature).replace("-", "m"))


# ----------------------------------------------------------------
# Cell netlists
# ----------------------------------------------------------------
def read_cells(path):
    cells, name = {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if words[0].lower() == ".subckt":
            name = words[1]
            cells[name] = {"ports": words[2:], "lines": []}
        elif words[0].lower() == ".ends":
            name = None
        elif name:
            cells[name]["lines"].append(line)
    return cells


# drain, gate, source, bulk of each transistor
def transistors(name, cell):
    found = []
    for line in cell["lines"]:
        words = line.split()
        if words[0][0] not in "Xx" or len(words) < 6 or words[5] not in MOS:
            fail("%s: unparsed line: %s" % (name, line))
        found.append(words[1:5])
    return found


def channel_group(mos, start, stops=()):
    group, todo = set(), [start]
    while todo:
        node = todo.pop()
        if node in group or node in RAILS:
            continue
        group.add(node)
        if node in stops:
            continue
        todo += [other for drain, _, source, _ in mos if node in (drain, source) for other in (drain, source)]
    return group


# Stage nodes of a pin: from the channels that the pin gates, through
# stack nodes, to the first nodes that drive a gate or a port
def stage_nodes(mos, ports, pin):
    ends = set(ports) | {gate for _, gate, _, _ in mos}
    found = set()
    for drain, gate, source, _ in mos:
        if gate == pin:
            found |= {node for side in (drain, source) for node in channel_group(mos, side, ends) if node in ends}
    return sorted(found)


# Inputs and latch nodes that a node depends on
def fan_in(name, mos, node, stops, path=frozenset()):
    group = channel_group(mos, node)
    found = set()
    for drain, gate, source, _ in mos:
        if drain not in group and source not in group:
            continue
        if gate in stops:
            found.add(gate)
        elif gate in path | group:
            fail("%s: %s is on a loop that no latch node in STATE opens" % (name, gate))
        else:
            found |= fan_in(name, mos, gate, stops, path | group)
    return found


# ----------------------------------------------------------------
# Deck
# ----------------------------------------------------------------
def write_deck(path, name, cell, pin, corner):
    vdd, temperature, section = CORNERS[corner]
    mos = transistors(name, cell)
    driven = {node for drain, _, source, _ in mos for node in (drain, source)}
    inputs = [port for port in cell["ports"] if port not in RAILS and port not in driven]
    state = list(STATE.get(re.sub(r"_\d+$", "", name), ()))
    for node in state:
        if node not in driven:
            fail("%s has no latch node %s" % (name, node))
    nodes = stage_nodes(mos, cell["ports"], pin)
    if not nodes:
        fail("%s/%s gates no transistor" % (name, pin))
    if set(nodes) & set(state):
        fail("%s/%s drives the latch node %s directly" % (name, pin, " ".join(set(nodes) & set(state))))

    lines = ["* noise margins %s/%s %s" % (name, pin, corner),
             ".lib %s %s" % (MODELS, section),
             ".temp %g" % temperature,
             ".subckt probe %s" % " ".join(cell["ports"] + state)]
    lines += cell["lines"]
    lines += [".ends",
              "Vdd vdd 0 %g" % vdd,
              "Vin in 0 0"]

    # One instance for each stage and each value of its other inputs
    columns, probes = [], []
    for node in nodes:
        others = sorted(fan_in(name, mos, node, set(inputs + state)) - {pin})
        for values in itertools.product((0, 1), repeat=len(others)):
            index = len(columns)
            bias = dict(zip(others, values))
            nets = {port: "0" for port in inputs}
            nets.update({"VDD": "vdd", "VSS": "0", pin: "in"})
            nets.update({key: "vdd" if value else "0" for key, value in bias.items()})
            ports = [nets.get(port, "o%d_%s" % (index, port)) for port in cell["ports"] + state]
            lines.append("X%d %s probe" % (index, " ".join(ports)))
            probes.append("v(o%d_%s)" % (index, node) if node in cell["ports"] else "v(x%d.%s)" % (index, node))
            columns.append((node, bias))

    lines += [".control",
              "set wr_singlescale num_threads=1",
              "dc Vin 0 %g %g" % (vdd, STEP),
              "wrdata sweep.txt " + " ".join(probes),
              ".endc",
              ".end"]
    path.write_text("\n".join(lines) + "\n")
    return nodes, columns


# ----------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------
# Unity-gain points and the VDD/2 crossing of one transfer curve
def transfer_points(label, vin, vout, vdd):
    gain = np.abs(np.gradient(vout, vin))
    steep = np.flatnonzero(gain >= 1)
    if len(steep) == 0 or steep[0] == 0 or steep[-1] == len(vin) - 1:
        fail("%s: no unity-gain point inside the sweep" % label)
    low, high = steep[0], steep[-1]
    vil = np.interp(1, gain[low - 1:low + 1], vin[low - 1:low + 1])
    vih = np.interp(-1, -gain[high:high + 2], vin[high:high + 2])

    above = vout > vdd / 2
    crossings = np.flatnonzero(above[1:] != above[:-1])
    if len(crossings) != 1:
        fail("%s: crosses VDD/2 %d times" % (label, len(crossings)))
    k = crossings[0]
    switch = vin[k] + (vdd / 2 - vout[k]) * (vin[k + 1] - vin[k]) / (vout[k + 1] - vout[k])
    return vil, vih, switch


def measure(work, name, cell, pin, corner):
    vdd, temperature, section = CORNERS[corner]
    folder = work / ("%s_%s_%s" % (name, pin, corner))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copy(SPICEINIT, folder / ".spiceinit")
    nodes, columns = write_deck(folder / "deck.cir", name, cell, pin, corner)

    # Simulation
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(KIT.parent))
    try:
        run = subprocess.run(["ngspice", "-b", "deck.cir", "-o", "deck.log"], cwd=folder, env=environment,
                             stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("ngspice on %s/deck.cir ran out of time" % folder)
    log = (folder / "deck.log").read_text(errors="replace") if (folder / "deck.log").exists() else ""
    errors = [line.strip() for line in log.splitlines() + run.stderr.splitlines() if re.search(r"\berror\b", line, re.I)]
    if run.returncode != 0 or errors or not (folder / "sweep.txt").exists():
        fail("ngspice on %s/deck.cir: exit %d, %s" % (folder, run.returncode, (errors or ["no sweep written"])[0]))
    try:
        data = np.loadtxt(folder / "sweep.txt", ndmin=2)
    except ValueError as error:
        fail("unparsed sweep in %s: %s" % (folder, error))
    shape = (int(round(vdd / STEP)) + 1, len(columns) + 1)
    if data.shape != shape:
        fail("sweep in %s has shape %s, not %s" % (folder, data.shape, shape))

    # Lowest VIL, highest VIH and lowest switching point of each stage,
    # over the biases that make it switch
    rows, notes = [], []
    for node in nodes:
        found = []
        for column, (stage, bias) in enumerate(columns, start=1):
            vout = data[:, column]
            if stage == node and (vout[0] > vdd / 2) != (vout[-1] > vdd / 2):
                label = "%s/%s %s, %s with %s" % (name, pin, corner, node, bias)
                found.append((transfer_points(label, data[:, 0], vout, vdd), bias))
        if not found:
            fail("%s/%s %s: no bias makes %s cross VDD/2" % (name, pin, corner, node))
        (vil, _, _), low_bias = min(found, key=lambda item: item[0][0])
        (_, vih, _), high_bias = max(found, key=lambda item: item[0][1])
        switches = [points[2] for points, _ in found]
        rows.append([name, pin, corner, "%g" % vdd, "%g" % temperature, section, node,
                     "%.3f" % vil, "%.3f" % vih, "%.3f" % min(switches), "%.3f" % (vil / vdd), "%.3f" % ((vdd - vih) / vdd)])
        notes.append("%s/%s %s %s: %d of %d biases switch, VIL with %s, VIH with %s, switch %.3f to %.3f V"
                     % (name, pin, corner, node, len(found), sum(stage == node for stage, _ in columns),
                        low_bias, high_bias, min(switches), max(switches)))
    return rows, notes


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Static noise margins of cell input pins")
    parser.add_argument("--pins", nargs="+", default=PINS, metavar="CELL/PIN")
    parser.add_argument("--corner", action="append", metavar="NAME=VDD,TEMP,SECTION",
                        help="replaces the corners of the kit's models")
    parser.add_argument("--work", type=Path, default=Path("build/noise_margins"))
    parser.add_argument("--out", type=Path, default=Path("build/noise_margins/noise_margins.csv"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if args.corner:
        CORNERS.clear()
        for text in args.corner:
            match = re.fullmatch(r"(\w+)=([\d.]+),(-?[\d.]+),(\w+)", text)
            if not match:
                fail("unparsed corner %s" % text)
            CORNERS[match[1]] = (float(match[2]), float(match[3]), match[4])
    if not shutil.which("ngspice"):
        fail("ngspice is not on PATH")
    for path in (SPICEINIT, MODELS, CELLS):
        if not path.exists():
            fail("%s is missing" % path)

    # Every section at every end of the supply and temperature ranges
    if not args.corner:
        for section in model_sections(MODELS):
            for vdd, temperature in itertools.product(SUPPLIES, TEMPERATURES):
                CORNERS[corner_name(vdd, temperature, section)] = (vdd, temperature, section)

    # Cells and pins
    cells = read_cells(CELLS)
    pins = list(dict.fromkeys(args.pins))
    for item in pins:
        name, _, pin = item.partition("/")
        if name not in cells:
            fail("%s is not in %s" % (name, CELLS))
        if pin not in cells[name]["ports"] or pin in RAILS:
            fail("%s has no input pin %s (pins %s)" % (name, pin, " ".join(cells[name]["ports"])))
        if any(pin in (drain, source) for drain, _, source, _ in transistors(name, cells[name])):
            fail("%s/%s reaches a transistor channel and is not a gate input" % (name, pin))
    jobs = [item.split("/") + [corner] for item in pins for corner in CORNERS]

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: measure(args.work, job[0], cells[job[0]], job[1], job[2]), jobs))

    # Table
    rows = [row for found, _ in results for row in found]
    text = ["# Generated by checks/noise_margins.py; rerun with: python3 checks/noise_margins.py --out checks/noise_margins.csv",
            "cell,pin,corner,vdd,temp,models,stage_node,vil,vih,switch_v,nml,nmh"]
    text += [",".join(row) for row in rows]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text) + "\n")
    (args.work / "biases.txt").write_text("\n".join(note for _, found in results for note in found) + "\n")

    low = min(rows, key=lambda row: float(row[10]))
    high = min(rows, key=lambda row: float(row[11]))
    print("noise margins of %d pins in %d corners written to %s" % (len(pins), len(CORNERS), args.out))
    print("smallest NML %s at %s/%s %s, stage %s" % (low[10], low[0], low[1], low[2], low[6]))
    print("smallest NMH %s at %s/%s %s, stage %s" % (high[11], high[0], high[1], high[2], high[6]))

    # Least margin of each corner
    for corner in CORNERS:
        least = min((min(float(row[10]), float(row[11])), row) for row in rows if row[2] == corner)
        print("corner %-16s least margin %.3f at %s/%s, stage %s" % (corner, least[0], least[1][0], least[1][1], least[1][6]))


if __name__ == "__main__":
    main()
