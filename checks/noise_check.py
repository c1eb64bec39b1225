#!/usr/bin/env python3
# ----------------------------------------------------------------
# noise_check.py  Coupling glitch estimate on quiet nets
# ----------------------------------------------------------------
"""Estimate the glitch that switching neighbours put on the reset, scan
enable and upper clock nets, from the sign-off's coupling capacitance.

Each corner is given as CORNER=SPEF,LIBERTY,NETS[,NETS...], where NETS are
the tables of checks/noise_nets.tcl for that corner, one for each mode.
"""

import argparse
import heapq
import math
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# ----------------------------------------------------------------
# Liberty header
# ----------------------------------------------------------------
def liberty_header(path):
    found = {}
    patterns = {
        "vdd": r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)",
        "lower": r"^\s*slew_lower_threshold_pct_rise\s*:\s*([0-9.]+)",
        "upper": r"^\s*slew_upper_threshold_pct_rise\s*:\s*([0-9.]+)",
    }
    with open(path) as handle:
        for number, line in enumerate(handle):
            for key, pattern in patterns.items():
                match = re.match(pattern, line)
                if match and key not in found:
                    found[key] = float(match.group(1))
            if len(found) == len(patterns) or number > 400:
                break
    missing = sorted(set(patterns) - set(found))
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} in the library header")
    return found["vdd"], (found["upper"] - found["lower"]) / 100.0


# ----------------------------------------------------------------
# Net tables
# ----------------------------------------------------------------
def read_tables(paths):
    """Sharpest edge of each net over the modes, and the victims."""
    slews = {}
    victims = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("# corner"):
            raise CheckError(f"{path}: not a net table")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if fields[0] == "net" and len(fields) == 3:
                name, slew = fields[1].replace("\\", ""), fields[2]
            elif fields[0] == "victim" and len(fields) == 8:
                name, slew = fields[1].replace("\\", ""), fields[2]
                victims[name] = {
                    "group": fields[3],
                    "driver": fields[4],
                    "drive_kohm": float(fields[5]),
                    "load_pf": float(fields[6]),
                    "receivers": fields[7],
                }
            else:
                raise CheckError(f"{path}:{number}: unparsed line")
            if slew != "-":
                value = float(slew)
                if name not in slews or value < slews[name]:
                    slews[name] = value
            else:
                slews.setdefault(name, None)
    if not victims:
        raise CheckError(f"{', '.join(paths)}: no victim nets")
    return slews, victims


# ----------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path, wanted, scale=None):
    """Capacitance, couplings and worst path resistance of the wanted nets."""
    names = {}
    cap_unit = res_unit = None
    pin_net = {}
    sections = {}
    net = None
    part = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                part = "conn"
                record = {"total": float(fields[2]), "pins": [], "driver": None, "caps": [], "res": []}
                if net in wanted:
                    sections[net] = record
                continue
            if net is None:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    cap_unit = float(value) * UNITS[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    res_unit = float(value) * UNITS[unit.upper()]
                elif line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split()[:2]
                    names[index] = name.replace("\\", "")
                continue
            if line.startswith("*CONN"):
                part = "conn"
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                net = None
            elif part == "conn" and (line.startswith("*I") or line.startswith("*P")):
                fields = line.split()
                pin_net[fields[1]] = net
                if net in sections:
                    sections[net]["pins"].append(fields[1])
                    if fields[2] == "O" or (fields[0] == "*P" and fields[2] == "I"):
                        sections[net]["driver"] = fields[1]
            elif net in sections and part in ("cap", "res") and line.strip():
                sections[net][part + "s" if part == "cap" else part].append(line.split()[1:])
    if cap_unit is None or res_unit is None:
        raise CheckError(f"{path}: no C_UNIT or R_UNIT")
    if scale is not None:
        cap_unit *= scale
    missing = sorted(set(wanted) - set(sections))
    if missing:
        raise CheckError(f"{path}: {len(missing)} victim nets missing, first {missing[0]}")

    def node_net(node):
        if node in pin_net:
            return pin_net[node]
        base = node.rsplit(":", 1)[0]
        if base in names:
            return names[base]
        raise CheckError(f"{path}: node {node} belongs to no net")

    results = {}
    for net, record in sections.items():
        own = set(record["pins"])
        ground = 0.0
        couplings = defaultdict(float)
        for fields in record["caps"]:
            if len(fields) == 2:
                ground += float(fields[1])
            elif len(fields) == 3:
                first, second, value = fields
                other = second if node_net(first) == net or first in own else first
                couplings[node_net(other)] += float(value)
            else:
                raise CheckError(f"{path}: unparsed capacitance of {net}")
        graph = defaultdict(list)
        for fields in record["res"]:
            if len(fields) != 3:
                raise CheckError(f"{path}: unparsed resistance of {net}")
            first, second, value = fields[0], fields[1], float(fields[2]) * res_unit
            graph[first].append((second, value))
            graph[second].append((first, value))
        worst_path = 0.0
        if record["driver"] and graph:
            distance = {record["driver"]: 0.0}
            queue = [(0.0, record["driver"])]
            while queue:
                length, node = heapq.heappop(queue)
                if length > distance.get(node, math.inf):
                    continue
                for neighbour, value in graph[node]:
                    if length + value < distance.get(neighbour, math.inf):
                        distance[neighbour] = length + value
                        heapq.heappush(queue, (length + value, neighbour))
            loads = [distance[pin] for pin in record["pins"] if pin != record["driver"] and pin in distance]
            worst_path = max(loads, default=0.0)
        elif record["driver"] is None:
            raise CheckError(f"{path}: net {net} has no driver in the SPEF")
        results[net] = {
            "total_pf": record["total"] * cap_unit,
            "ground_pf": ground * cap_unit,
            "couplings": {other: value * cap_unit for other, value in couplings.items()},
            "wire_kohm": worst_path,
        }
    return results


# ----------------------------------------------------------------
# Glitch estimate
# ----------------------------------------------------------------
def glitch(victim, parasitics, slews, swing):
    """Peak glitch as a share of the supply, and its largest aggressor.

    The victim is held by its driver through the wire to its farthest
    pin. Each aggressor is a full-swing ramp through its coupling, and
    the peaks of all aggressors are added as if they were aligned.
    """
    resistance = victim["drive_kohm"] + parasitics["wire_kohm"]
    capacitance = parasitics["total_pf"] + victim["load_pf"]
    tau = resistance * capacitance
    total = 0.0
    worst = ("", 0.0)
    quiet = 0.0
    for other, coupling in parasitics["couplings"].items():
        slew = slews.get(other)
        if slew is None or coupling <= 0.0:
            quiet += coupling
            continue
        ramp = max(slew / swing, 1e-6)
        share = resistance * coupling / ramp * (1.0 - math.exp(-ramp / tau))
        total += share
        if share > worst[1]:
            worst = (other, share)
    ratio = sum(parasitics["couplings"].values()) / capacitance if capacitance > 0 else 0.0
    return total, worst, ratio, quiet, resistance, capacitance


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------
def parse_corner(text):
    name, _, files = text.partition("=")
    parts = files.split(",")
    if not name or len(parts) < 4:
        raise CheckError(f"corner '{text}' is not NAME=LIBERTY,SIGNOFF_SPEF,LAYOUT_SPEF,NETS[,NETS]")
    return name, parts[0], parts[1], parts[2], parts[3:]


def cap_unit(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                return float(value) * UNITS[unit.upper()]
            if number > 100:
                break
    raise CheckError(f"{path}: no C_UNIT")


def read_margins(path):
    """Smallest noise margin of each receiving pin at each corner, over stages."""
    margins = defaultdict(dict)
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split(",")[:2] != ["cell", "pin"]:
        raise CheckError(f"{path}: not a margin table")
    columns = lines[0].split(",")
    if not {"corner", "nml", "nmh"} <= set(columns):
        raise CheckError(f"{path}: no corner, nml or nmh column")
    for number, line in enumerate(lines[1:], start=2):
        fields = dict(zip(columns, line.split(",")))
        if len(fields) != len(columns) or len(line.split(",")) != len(columns):
            raise CheckError(f"{path}:{number}: unparsed line")
        key = f"{fields['cell']}/{fields['pin']}"
        margin = min(float(fields["nml"]), float(fields["nmh"]))
        corner = fields["corner"]
        margins[key][corner] = min(margin, margins[key].get(corner, margin))
    return margins


def read_tool(path):
    """The layout tool's own estimates: net, share of the supply, where."""
    estimates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CheckError(f"{path}:{number}: unparsed line")
            net, share, where = fields[0].replace("\\", ""), float(fields[1]), fields[2]
            if share > estimates.get(net, (0.0, ""))[0]:
                estimates[net] = (share, where)
    return estimates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest glitch, share of the supply")
    parser.add_argument("--tool", required=True, help="the layout tool's own estimates")
    parser.add_argument("--margins", required=True, help="noise margins of the receiving pins")
    parser.add_argument("--margin-corners", nargs="+", default=[], metavar="CORNER",
                        help="corners that the margin table must hold for every receiving pin")
    parser.add_argument("--only-corners", nargs="+", default=[], metavar="CORNER",
                        help="judge the limit by these corners of the table alone, for a released method")
    parser.add_argument("--allowance", type=float, default=0.0,
                        help="share of the supply kept between the least margin and the limit")
    parser.add_argument("--layout", default="", help="name of the layout in the report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--over", help="file for the names of the nets over the limit")
    args = parser.parse_args()

    rows = {}
    corners = []
    for text in args.corner:
        name, liberty, signoff_spef, layout_spef, tables = parse_corner(text)
        corners.append(name)
        vdd, swing = liberty_header(liberty)
        slews, victims = read_tables(tables)
        # The layout's extraction is nominal, and the sign-off scales its
        # nominal capacitance to the corner by its SPEF's unit.
        scale = cap_unit(signoff_spef)
        sources = {"signoff": read_spef(signoff_spef, set(victims)),
                   "layout": read_spef(layout_spef, set(victims), scale)}
        for net, victim in victims.items():
            row = rows.setdefault(net, {"victim": victim, "corners": {}})
            for source, parasitics in sources.items():
                total, worst, ratio, quiet, resistance, capacitance = glitch(victim, parasitics[net], slews, swing)
                row["corners"][(name, source)] = {"glitch": total, "worst": worst, "ratio": ratio,
                                                  "kohm": resistance, "pf": capacitance}

    tool = read_tool(args.tool)
    # Every receiving pin at every corner of the table and of the list
    margins = read_margins(args.margins)
    if args.only_corners:
        for pin in list(margins):
            margins[pin] = {corner: margin for corner, margin in margins[pin].items() if corner in args.only_corners}
        absent = sorted(set(args.only_corners) - {corner for found in margins.values() for corner in found})
        if absent:
            raise CheckError(f"{args.margins}: no corner {', '.join(absent)}")
    receivers = {pin for row in rows.values() for pin in row["victim"]["receivers"].split(",") if pin}
    margin_corners = sorted({corner for found in margins.values() for corner in found}
                            | set(args.margin_corners))
    unknown_pins = sorted(receivers - set(margins))
    missing_corners = {pin: [corner for corner in margin_corners if corner not in margins[pin]]
                       for pin in sorted(receivers & set(margins))}
    missing_corners = {pin: found for pin, found in missing_corners.items() if found}
    least = min(((margin, pin, corner) for pin in receivers & set(margins)
                 for corner, margin in margins[pin].items()), default=(0.0, "-", "-"))
    least_margin = least[0]
    corner_least = {corner: min((margins[pin][corner], pin) for pin in receivers & set(margins) if corner in margins[pin])
                    for corner in margin_corners if any(corner in margins[pin] for pin in receivers & set(margins))}
    limit_fault = args.limit > least_margin - args.allowance + 1e-9
    keys = [(name, source) for name in corners for source in ("signoff", "layout")]
    for net, row in rows.items():
        if set(row["corners"]) != set(keys):
            raise CheckError(f"net {net} is not a victim at every corner")
        row["worst"] = max(row["corners"][key]["glitch"] for key in keys)
        row["tool"] = tool.get(net)
    unknown = sorted(set(tool) - set(rows))
    ordered = sorted(rows.items(), key=lambda item: -item[1]["worst"])
    over = [net for net, row in ordered if row["worst"] > args.limit]
    groups = defaultdict(list)
    for net, row in ordered:
        groups[row["victim"]["group"]].append(row)

    with open(args.out, "w") as report:
        report.write(f"NOISE layout {args.layout}: {len(rows)} nets, limit {args.limit:.3f} of the supply\n")
        report.write(f"{'group':<18} {'nets':>6}" + "".join(f" {name + ' ' + source:>14}" for name, source in keys)
                     + f" {'worst':>7} {'over':>5}\n")
        for group in sorted(groups):
            members = groups[group]
            line = f"{group:<18} {len(members):>6}"
            for key in keys:
                line += f" {max(row['corners'][key]['glitch'] for row in members):14.3f}"
            line += f" {max(row['worst'] for row in members):7.3f} {sum(row['worst'] > args.limit for row in members):>5}"
            report.write(line + "\n")
        header = f"{'net':<34} {'group':<16}"
        header += "".join(f" {name[:4] + ' ' + source[:4]:>9} {'Cc/C':>5}" for name, source in keys)
        report.write("\n" + header + f" {'R kohm':>7} {'C fF':>6} {'tool':>5}  {'largest aggressor'}\n")
        for net, row in ordered[:40] + [item for item in ordered[40:] if item[1]["tool"]]:
            line = f"{net:<34} {row['victim']['group']:<16}"
            for key in keys:
                figures = row["corners"][key]
                line += f" {figures['glitch']:9.3f} {figures['ratio']:5.2f}"
            worst_key = max(keys, key=lambda key: row["corners"][key]["glitch"])
            figures = row["corners"][worst_key]
            tool_text = f"{row['tool'][0]:5.2f}" if row["tool"] else "    -"
            line += f" {figures['kohm']:7.3f} {figures['pf'] * 1000:6.1f} {tool_text}  {figures['worst'][0]}"
            report.write(line + "\n")
        if tool:
            report.write("\nThe layout tool's own estimates, where it names a net:\n")
            for net, (share, where) in sorted(tool.items()):
                report.write(f"  {net:<34} {share:5.2f} of the supply  {where}\n")
        report.write(f"\nLeast noise margin of the {len(receivers)} receiving pin types over {len(margin_corners)} corners: "
                     f"{least_margin:.3f} of the supply, {least[1]} at {least[2]}\n")
        for corner, (margin, pin) in corner_least.items():
            report.write(f"  {corner:<16} {margin:.3f}  {pin}\n")
        report.write(f"Limit {args.limit:.3f} with an allowance of {args.allowance:.3f} below the least margin\n")
        for net in unknown:
            report.write(f"FAULT the layout tool names {net}, which is not a measured net\n")
        for pin in unknown_pins:
            report.write(f"FAULT no noise margin for the receiving pin {pin}\n")
        for pin, found in missing_corners.items():
            report.write(f"FAULT no noise margin for the receiving pin {pin} at {', '.join(found)}\n")
        if limit_fault:
            report.write(f"FAULT the limit {args.limit:.3f} is above the least noise margin {least_margin:.3f} "
                         f"less the allowance {args.allowance:.3f}\n")
        failed = bool(over or unknown or unknown_pins or missing_corners or limit_fault)
        report.write(f"\nCHECK {'FAIL' if failed else 'PASS'}: {len(over)} of {len(rows)} nets over "
                     f"{args.limit:.3f} of the supply\n")
    if args.over:
        with open(args.over, "w") as handle:
            handle.write("".join(net + "\n" for net in over))
    with open(args.out) as report:
        sys.stdout.write(report.read())
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
