#!/usr/bin/env python3
# ----------------------------------------------------------------
# worst_paths.py  Worst setup and hold paths of a sign-off run
# ----------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = (("setup", "setup.rpt"), ("hold", "hold.rpt"))
PATH_COUNT = 5

STANDARD_CELL = re.compile(r"sg13g2_\w+$")
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate\w*_\d+$")
PORT_CELLS = ("in", "out")

# Rounding of four-decimal columns
SLACK_TOLERANCE = 0.0002

# ----------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------
NUMBER = r"-?\d+\.\d+"
DRIVER_LINE = re.compile(
    rf"^\s*(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?$")
SINK_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?$")
VALUE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?([a-z_][\w ()]*?)\s*$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)$")
BORROW_LINE = re.compile(rf"^[A-Za-z][\w ]*?\s+({NUMBER})$")
RULE_LINE = re.compile(r"^-+$")
COLUMN_TITLES = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
TOOL_WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")
DATA_OFFSETS = ("input external delay", "output external delay", "time given to startpoint")


class ReportError(Exception):
    pass


class Path:
    def __init__(self):
        self.startpoint = None
        self.endpoint = None
        self.group = None
        self.kind = None
        self.slack = None
        self.launch_latency = None
        self.capture_latency = None
        self.data_delay = None
        self.check_time = None
        self.cells = 0
        self.buffers = 0
        self.delay_cells = 0
        self.largest = None
        self.macro_pins = []

    @property
    def skew(self):
        if self.launch_latency is None or self.capture_latency is None:
            return None
        return self.capture_latency - self.launch_latency


def classify(line):
    for kind, pattern in (("total", TOTAL_LINE), ("slack", SLACK_LINE), ("driver", DRIVER_LINE),
                          ("sink", SINK_LINE), ("value", VALUE_LINE)):
        match = pattern.match(line)
        if match:
            return kind, match.groups()
    if not line.strip():
        return "blank", ()
    if RULE_LINE.match(line):
        return "rule", ()
    return None, ()


# The latency is None where a section has no clock, as under a path delay
def clock_part(rows):
    if not rows or rows[0][0] != "value":
        return None, None, 0
    label = rows[0][1][2]
    if not CLOCK_EDGE.match(label):
        return None, None, 1
    edge = time_of(rows[0])
    for index, (kind, fields) in enumerate(rows[1:], start=1):
        if kind == "value" and fields[2] in DATA_OFFSETS:
            return edge, time_of(rows[index - 1]) - edge, index
        if kind == "value" and fields[2].startswith("clock network delay"):
            return edge, float(fields[1]) - edge, index + 1
        if kind == "sink":
            return edge, float(fields[2]) - edge, index + 1
    return edge, None, len(rows)


def time_of(row):
    kind, fields = row
    if kind == "driver":
        return float(fields[4])
    if kind == "sink":
        return float(fields[2])
    return float(fields[1])


def read_table(path, rows, where):
    launch = []
    capture = []
    section = launch
    arrival = required = None
    for kind, fields in rows:
        if kind == "total":
            if fields[1] == "data arrival time" and arrival is None:
                arrival = float(fields[0])
                section = capture
            elif fields[1] == "data required time" and required is None and arrival is not None:
                required = float(fields[0])
                section = None
            continue
        if kind in ("blank", "rule") or section is None:
            continue
        section.append((kind, fields))
    if arrival is None or required is None:
        raise ReportError(f"{where}: path to {path.endpoint} has no data arrival or required time")

    # Launch side
    _, path.launch_latency, first = clock_part(launch)
    data = launch[first:]
    if not data or data[-1][0] != "sink":
        raise ReportError(f"{where}: unparsed path, the data path to {path.endpoint} does not end at a pin")
    start_time = time_of(launch[first - 1] if first else data[0])
    for index, (kind, fields) in enumerate(data):
        if kind == "value" and fields[2] in DATA_OFFSETS:
            start_time = time_of((kind, fields))
            continue
        if kind == "value":
            raise ReportError(f"{where}: unexpected '{fields[2]}' in the data path to {path.endpoint}")
        cell = fields[-1]
        pin = fields[-2]
        if kind == "driver" and cell not in PORT_CELLS:
            if cell is None:
                raise ReportError(f"{where}: no cell named for {pin} in the path to {path.endpoint}")
            delay = float(fields[3])
            path.cells += 1
            path.buffers += bool(BUFFER_CELL.match(cell))
            path.delay_cells += bool(DELAY_CELL.match(cell))
            if path.largest is None or delay > path.largest[0]:
                path.largest = (delay, cell)
        on_macro = cell and cell not in PORT_CELLS and not STANDARD_CELL.match(cell)
        if on_macro and kind == "driver":
            path.macro_pins.append(f"from {pin.rsplit('/', 1)[-1]}")
        elif on_macro and index == len(data) - 1:
            path.macro_pins.append(f"to {pin.rsplit('/', 1)[-1]}")
    path.data_delay = arrival - start_time

    # Capture side
    _, path.capture_latency, _ = clock_part(capture)
    for kind, fields in capture:
        if kind == "value" and (fields[2].startswith("library ") or fields[2] == "output external delay"):
            path.check_time = abs(float(fields[0]))

    # Slack as the report's own sum
    expected = required - arrival if path.kind == "max" else arrival - required
    if abs(expected - path.slack) > SLACK_TOLERANCE:
        raise ReportError(f"{where}: slack {path.slack:.4f} of the path to {path.endpoint} "
                          f"does not match its required and arrival times ({expected:.4f})")


def parse_report(filename):
    if not os.path.isfile(filename):
        raise ReportError(f"missing report {filename}")
    with open(filename) as handle:
        lines = handle.read().splitlines()

    paths = []
    number = 0
    while number < len(lines):
        line = lines[number]
        if not line.strip() or TOOL_WARNING.match(line) or line == "No paths found.":
            number += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ReportError(f"{filename}:{number + 1}: unparsed line outside a path: {line.strip()}")
        number = read_path(filename, lines, number, paths)

    if not paths:
        raise ReportError(f"{filename}: no path with a slack in the report")
    return paths


def read_path(filename, lines, number, paths):
    where = f"{filename}:{number + 1}"
    path = Path()
    header = {}
    while number < len(lines) and not COLUMN_TITLES.match(lines[number]):
        line = lines[number]
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S.*)$", line)
        if match:
            header[match.group(1)] = match.group(2)
        elif not re.match(r"^\s+\(.*\)$", line) and line.strip():
            raise ReportError(f"{filename}:{number + 1}: unparsed line in a path header: {line.strip()}")
        number += 1
    missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "Path Type") if key not in header]
    if missing or number >= len(lines):
        raise ReportError(f"{where}: unparsed path, no {', '.join(missing) or 'table'} in its header")
    path.startpoint = header["Startpoint"].split()[0]
    path.endpoint = header["Endpoint"].split()[0]
    path.group = header["Path Group"]
    path.kind = header["Path Type"]
    if path.kind not in ("max", "min"):
        raise ReportError(f"{where}: unparsed path type '{path.kind}'")

    rows = []
    number += 1
    while number < len(lines):
        line = lines[number]
        if line.startswith("Startpoint: "):
            break
        kind, fields = classify(line)
        if kind is None:
            raise ReportError(f"{filename}:{number + 1}: unparsed line: {line.strip()}")
        number += 1
        if kind == "slack":
            path.slack = float(fields[0])
            break
        rows.append((kind, fields))
    if path.slack is None:
        raise ReportError(f"{where}: path to {path.endpoint} has no slack line, as in a report cut short")
    read_table(path, rows, where)
    paths.append(path)

    # Time borrowing at a latch follows its path
    while number < len(lines) and not lines[number].startswith("Startpoint: "):
        line = lines[number]
        if line.strip() and not (line == "Time Borrowing Information" or RULE_LINE.match(line)
                                 or BORROW_LINE.match(line)):
            raise ReportError(f"{filename}:{number + 1}: unparsed line after a path: {line.strip()}")
        number += 1
    return number


# ----------------------------------------------------------------
# Excerpt
# ----------------------------------------------------------------
def signed(value):
    return "n/a" if value is None else f"{value:+.3f}"


def group_summary(paths):
    worst = {}
    for path in paths:
        if path.group not in worst or path.slack < worst[path.group]:
            worst[path.group] = path.slack
    return ", ".join(f"{group} {slack:+.3f}" for group, slack in sorted(worst.items(), key=lambda item: item[1]))


def write_excerpt(signoff_dir, out, command):
    timing_dir = os.path.join(signoff_dir, "timing")
    reports = []
    for mode in MODES:
        for corner in CORNERS:
            for check, name in CHECKS:
                reports.append((mode, corner, check, parse_report(os.path.join(timing_dir, mode, corner, name))))

    lines = [
        f"Command: {command}",
        f"Generated by runs/worst_paths.py from the timing reports in {timing_dir}",
        "",
        "Times are in ns. Skew is the capture clock latency minus the launch clock latency, and data is",
        "the delay from the launch clock (or the input's external delay) to the endpoint. Check is the",
        "endpoint's library setup, hold, recovery or removal time, or an output's external delay. Buf",
        "and dly count the buffers and delay cells among the cells of the data path.",
    ]
    titles = ("slack", "group", "skew", "data", "check", "cells", "buf", "dly", "largest stage", "macro pin",
              "startpoint", "endpoint")
    right = (True, False, True, True, True, True, True, True, False, False, False, False)
    sections = []
    for mode, corner, check, paths in reports:
        paths = sorted(paths, key=lambda path: path.slack)
        if len(paths) >= PATH_COUNT:
            count = f"{len(paths)} paths"
        else:
            count = f"only {len(paths)} path{'s' if len(paths) != 1 else ''} in the report, fewer than {PATH_COUNT}"
        rows = []
        for path in paths[:PATH_COUNT]:
            largest = f"{path.largest[0]:.3f} {path.largest[1]}" if path.largest else "-"
            check_time = "-" if path.check_time is None else f"{path.check_time:.3f}"
            rows.append((signed(path.slack), path.group, signed(path.skew), f"{path.data_delay:.3f}", check_time,
                         str(path.cells), str(path.buffers), str(path.delay_cells), largest,
                         ", ".join(path.macro_pins) or "-", path.startpoint, path.endpoint))
        sections.append((f"{mode} {corner} {check}: {count}; worst by group: {group_summary(paths)}", rows))

    widths = [max([len(title)] + [len(row[column]) for _, rows in sections for row in rows])
              for column, title in enumerate(titles)]

    def aligned(row):
        cells = [text.rjust(width) if flush else text.ljust(width) for text, width, flush in zip(row, widths, right)]
        return "  ".join(cells).rstrip()

    for heading, rows in sections:
        lines += ["", heading, aligned(titles)] + [aligned(row) for row in rows]
    text = "\n".join(lines) + "\n"

    if out == "-":
        sys.stdout.write(text)
    else:
        with open(out, "w") as handle:
            handle.write(text)


# ----------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------
def self_test(cases_dir):
    cases = sorted(name for name in os.listdir(cases_dir) if os.path.isdir(os.path.join(cases_dir, name)))
    if "control" not in cases or len(cases) < 2:
        print(f"CHECK FAIL: {cases_dir} needs a control folder and at least one bad case")
        return 1

    misses = []
    for name in cases:
        case_dir = os.path.join(cases_dir, name)
        with tempfile.NamedTemporaryFile(suffix=".txt") as excerpt:
            result = subprocess.run([sys.executable, os.path.abspath(__file__), case_dir, "--out", excerpt.name],
                                    capture_output=True, text=True)
            written = open(excerpt.name).read()
        message = (result.stderr.strip().splitlines() or [""])[-1]
        if name == "control":
            if result.returncode != 0 or "startpoint" not in written:
                misses.append(f"control did not give an excerpt: {message}")
            else:
                print(f"{name:<16} gives an excerpt of {len(written.splitlines())} lines")
            continue
        expected_file = os.path.join(case_dir, "expected.txt")
        expected = open(expected_file).read().strip() if os.path.isfile(expected_file) else None
        if expected is None:
            misses.append(f"{name} has no expected.txt")
        elif result.returncode != 1:
            misses.append(f"{name} exited with {result.returncode}, not 1")
        elif expected not in message:
            misses.append(f"{name} failed with '{message}', not '{expected}'")
        else:
            print(f"{name:<16} fails as it must: {message}")

    if misses:
        for miss in misses:
            print(f"CHECK FAIL: {miss}")
        return 1
    print(f"CHECK PASS: all {len(cases) - 1} bad cases failed and the control passed")
    return 0


USAGE = """\
usage:
  python3 runs/worst_paths.py SIGNOFF_DIR [--out FILE]
  python3 runs/worst_paths.py --self-test tests/cases/worst_paths_bad

SIGNOFF_DIR is one design's sign-off folder (build/signoff/ddmc, for
example), which holds timing/<mode>/<corner>/setup.rpt and hold.rpt.
The excerpt goes to FILE, or to standard output.  A missing report, a
report without a slack, or a line or path that cannot be read stops the
script with exit status 1.

--self-test runs the script on every folder under the given one.  The
folder named control must give an excerpt, and every other folder must
fail with the message in its expected.txt.
"""


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run",
                                     epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff_dir", nargs="?", help="sign-off folder of one design (build/signoff/ddmc)")
    parser.add_argument("--out", default="-", help="excerpt file, standard output if not given")
    parser.add_argument("--self-test", metavar="CASES_DIR", help="run the bad cases under CASES_DIR")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.self_test)
    if not args.signoff_dir:
        parser.error("give a sign-off folder or --self-test")

    command = " ".join(["python3", "runs/worst_paths.py", args.signoff_dir] + (["--out", args.out] if args.out != "-" else []))
    try:
        write_excerpt(args.signoff_dir, args.out, command)
    except (ReportError, OSError, ValueError) as error:
        print(f"PATHS FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
