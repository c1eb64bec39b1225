#!/usr/bin/env python3
"""Frozen-layout exceptions of an ECO sign-off configuration.

The ECO moves a few unchanged cells by legalization (at most 5 um, counted
in its change report). The sign-off's frozen placement rule names each of
them under [frozen] except. This script writes that list from the
"moved cells" section of the ECO change report (--write), or fails when the
configuration's list differs from the report (--check).

    frozen_except.py --write|--check REPORT CONFIG
    frozen_except.py --self-test DIR

The list in CONFIG is generated: it lies between the marker comments that
this script writes, and is never edited by hand.
"""

import re
import sys
from pathlib import Path

BEGIN = "# begin: moved cells, written by eco/frozen_except.py from the ECO change report"
END = "# end: moved cells"


class ExceptError(Exception):
    pass


def moved_cells(report_text):
    """Names of the moved cells in a change report, unescaped."""
    lines = report_text.splitlines()
    try:
        start = lines.index("moved cells, um")
    except ValueError:
        raise ExceptError("the change report has no 'moved cells, um' section")
    figures = {}
    for line in lines[:start]:
        fields = line.split()
        if len(fields) >= 2:
            figures[fields[0]] = fields[1]
    if "cells_moved" not in figures:
        raise ExceptError("the change report has no cells_moved figure")
    names = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"\s+(\S+)\s+([0-9]+\.[0-9]+)", line)
        if not match:
            raise ExceptError(f"unparsed line in the moved cells section: {line!r}")
        names.append(match.group(1).replace("\\", ""))
    if len(names) != int(figures["cells_moved"]):
        raise ExceptError(f"{len(names)} moved cells listed, cells_moved says {figures['cells_moved']}")
    return names


def render(names):
    body = [BEGIN, "except = ["]
    body += [f'  "{name}",' for name in names]
    body += ["]", END]
    return "\n".join(body)


def split_config(config_text):
    """The text before, inside and after the generated block."""
    if config_text.count(BEGIN) != 1 or config_text.count(END) != 1:
        raise ExceptError("the configuration needs one generated block between its markers")
    head, rest = config_text.split(BEGIN, 1)
    block, tail = rest.split(END, 1)
    return head, BEGIN + block + END, tail


def listed(block):
    names = re.findall(r'^\s*"([^"]+)",\s*$', block, re.MULTILINE)
    other = [line for line in block.splitlines()[1:-1]
             if line.strip() not in ("except = [", "]") and not re.fullmatch(r'\s*"[^"]+",\s*', line)]
    if other:
        raise ExceptError(f"unparsed line in the generated block: {other[0]!r}")
    return names


def run(mode, report_path, config_path):
    names = moved_cells(Path(report_path).read_text())
    config_text = Path(config_path).read_text()
    head, block, tail = split_config(config_text)
    if mode == "--write":
        Path(config_path).write_text(head + render(names) + tail)
        print(f"FROZEN EXCEPT {config_path}: {len(names)} moved cells written")
        return 0
    have = listed(block)
    if have != names:
        missing = sorted(set(names) - set(have))
        extra = sorted(set(have) - set(names))
        raise ExceptError(f"{config_path} lists {len(have)} moved cells, the report {len(names)}; "
                          f"not listed: {missing[:5]}, not moved: {extra[:5]}")
    print(f"FROZEN EXCEPT PASS {config_path}: the {len(names)} moved cells of the report are listed")
    return 0


def self_test(case_dir):
    """Each bad case in DIR (report and configuration) must fail the check."""
    cases = sorted(Path(case_dir).glob("*.rpt"))
    if not cases:
        raise ExceptError(f"no bad cases in {case_dir}")
    for report in cases:
        config = report.with_suffix(".toml")
        try:
            run("--check", report, config)
        except (ExceptError, OSError) as error:
            print(f"FROZEN EXCEPT bad case {report.stem} fails as it should: {error}")
            continue
        raise ExceptError(f"bad case {report.stem} passed the check")
    return 0


def main(argv):
    try:
        if len(argv) == 3 and argv[1] == "--self-test":
            return self_test(argv[2])
        if len(argv) == 4 and argv[1] in ("--write", "--check"):
            return run(argv[1], argv[2], argv[3])
        print(__doc__)
        return 2
    except (ExceptError, OSError) as error:
        print(f"FROZEN EXCEPT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
