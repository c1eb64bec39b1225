#!/usr/bin/env python3
# ----------------------------------------------------------------
# wiring_changes.py  Nets and cells changed between two DEFs
# ----------------------------------------------------------------

import argparse
import re
import sys


def sections(path):
    """Components and the wiring of each regular net."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        found[name] = match.group(1)
    diearea = re.search(r"^DIEAREA .*$", text, re.M)
    if not diearea:
        raise ValueError(f"{path}: no DIEAREA")
    nets = {}
    for entry in found["NETS"].split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise ValueError(f"{path}: unparsed net entry {entry[:60]}")
        name = entry[2:].split(None, 1)[0]
        head, _, wiring = entry.partition("+ ROUTED")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        nets[name] = (head.split("+")[0], wiring, rule.group(1) if rule else "")
    return found, diearea.group(0), nets


def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two DEFs of one netlist")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--targets", required=True, help="file of the nets meant to be rerouted")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, start_die, start_nets = sections(args.start)
    final, final_die, final_nets = sections(args.final)
    with open(args.targets) as handle:
        targets = {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    faults = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[name] != final[name]:
            faults.append(f"{name} differ")
    if start_die != final_die:
        faults.append("outline differs")
    if set(start_nets) != set(final_nets):
        faults.append("net names differ")
    for name in sorted(set(start_nets) & set(final_nets)):
        if start_nets[name][0] != final_nets[name][0]:
            faults.append(f"connections of {name} differ")
    missing = sorted(targets - set(final_nets))
    if missing:
        faults.append(f"{len(missing)} target nets missing, first {missing[0]}")

    changed = sorted(name for name in set(start_nets) & set(final_nets)
                     if start_nets[name][1] != final_nets[name][1])
    lines = [f"WIRING start {args.start}", f"WIRING final {args.final}",
             f"{'nets':<34} {len(start_nets):>8}",
             f"{'target nets':<34} {len(targets):>8}",
             f"{'target nets rerouted':<34} {len(targets & set(changed)):>8}",
             f"{'other nets rerouted':<34} {len(set(changed) - targets):>8}",
             "", "net                                  role     rule"]
    for name in changed:
        role = "target" if name in targets else "neighbour"
        lines.append(f"{name:<36} {role:<8} {final_nets[name][2] or '-'}")
    for name in sorted(targets - set(changed)):
        if name in final_nets:
            faults.append(f"target net {name} keeps its old wiring")
    lines.append("")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"CHECK {'FAIL' if faults else 'PASS'}: cells, pins, supplies and outline "
                 f"{'differ' if faults else 'unchanged'}, {len(changed)} nets rerouted")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6] + lines[-1 - len(faults):]))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL: {error}")
        sys.exit(1)
