#!/usr/bin/env python3
# ----------------------------------------------------------------
# equiv_verdict.py  Verdict of one eqcheck run
# ----------------------------------------------------------------
# Reads eqcheck 0.14's JSON report (schema kepler-lec-report/0) and
# its log. A line or section that it does not know is a fault.

import argparse
import json
import re
import sys

SCHEMA = "kepler-lec-report/0"

REPORT_KEYS = {
    "schema", "tool", "verdict", "exit_code", "end", "why", "budget", "reasons", "claim", "hints",
    "mode", "libraries", "designs", "comparison", "detail_log", "resources", "restarts", "budgets",
    "sink_only_pins_ignored", "assumes", "plain_controls", "counted",
}
OPTIONAL_KEYS = {"diagnosis"}

VERDICT_EXIT = {"EQUIVALENT": 0, "NOT-EQUIVALENT": 1, "INCONCLUSIVE": 2, "UNCHECKABLE-SETUP": 4}
EXIT_MEANING = {
    0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
    4: "job, library or golden refused", 5: "the tool could not run", 124: "time-out of the outer guard",
}

# Assumptions that the job asks for, and the antenna diodes' let-off if any stay in the netlist
ALLOWED_ASSUMPTIONS = [
    r"inputs held at constants: scan_en=0",
    r"the golden powers up in whatever state serves",
    r"control_rule: off \(glitches on clocks and resets are not looked for\)",
    r"boxes, compared at their pins alone: \d+",
    r"cells of the candidate that only load a net let off: \d+",
]

LOG_LINE = re.compile(r"^\[\d{4}-\d\d-\d\d \d\d:\d\d:\d\d\.\d+\] \[(\w+)\] \[eqcheck\] (.*)$")
LOG_MESSAGES = [
    ("version", re.compile(r"generated-by: .+")),
    ("outputs", re.compile(r"size of diff[01] outputs: \d+")),
    ("none", re.compile(r"No difference was found\.")),
    ("found", re.compile(r"Difference was found\..*")),
    ("point", re.compile(r"Found difference for PO: (.+) \(index \d+\)")),
    ("unverified", re.compile(r"Found difference: NOT VERIFIED \((.+)\)")),
    ("diagnosis", re.compile(r"diagnosis: .+")),
    ("verdict", re.compile(r"Verdict: ([A-Z-]+) \(exit (\d+)\)(: .*)?")),
]


class Verdict:
    def __init__(self):
        self.faults = []
        self.shortfalls = []
        self.lines = []
        self.failed = []
        self.undecided = []

    def fault(self, message):
        self.faults.append(message)

    def shortfall(self, message):
        self.shortfalls.append(message)

    def row(self, name, value):
        self.lines.append("%-22s %s" % (name, value))


def points(count):
    return "%d compare point%s" % (count, "" if count == 1 else "s")


def read_exit_code(path, verdict):
    try:
        text = open(path).read().strip()
    except OSError:
        verdict.fault("no exit code file %s" % path)
        return None
    if not re.fullmatch(r"\d+", text):
        verdict.fault("exit code file %s holds '%s'" % (path, text))
        return None
    return int(text)


def read_log(path, verdict):
    """Levels, PO names and the verdict line of the log; any other line is a fault."""
    found = {"points": [], "verdict": None, "notes": []}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        verdict.fault("no log %s" % path)
        return found
    if not lines:
        verdict.fault("empty log %s" % path)
    for number, line in enumerate(lines, 1):
        match = LOG_LINE.match(line)
        if not match:
            verdict.fault("unparsed log line %d: %s" % (number, line[:160]))
            continue
        level, message = match.groups()
        if level not in ("info", "warning"):
            verdict.fault("log line %d at level %s: %s" % (number, level, message[:160]))
        if level == "warning":
            found["notes"].append(message)
        for kind, pattern in LOG_MESSAGES:
            parsed = pattern.fullmatch(message)
            if parsed:
                break
        else:
            verdict.fault("unparsed log line %d: %s" % (number, message[:160]))
            continue
        if kind == "point":
            found["points"].append(parsed.group(1))
        elif kind == "verdict":
            found["verdict"] = (parsed.group(1), int(parsed.group(2)))
    if found["verdict"] is None and lines:
        verdict.fault("the log has no verdict line")
    return found


def points_of(design, role, verdict):
    points = design.get("compare_points")
    if not isinstance(points, dict):
        verdict.fault("the %s design has no compare point section" % role)
        return 0
    for field in ("one_sided", "open", "agreed_open", "broken"):
        if points.get(field, 0):
            verdict.fault("%s compare points %s: %s" % (role, field, points[field]))
    for cause, count in points.get("skipped", {}).items():
        if count:
            verdict.fault("%s compare points skipped as %s: %d" % (role, cause, count))
    return points.get("collected", 0)


def judge(report, exit_code, log, expect, verdict):
    keys = set(report)
    for key in sorted(REPORT_KEYS - keys):
        verdict.fault("report section '%s' is missing" % key)
    for key in sorted(keys - REPORT_KEYS - OPTIONAL_KEYS):
        verdict.fault("report section '%s' is not known to this parser" % key)
    if report.get("schema") != SCHEMA:
        verdict.fault("report schema '%s', not %s" % (report.get("schema"), SCHEMA))
        return

    name = report.get("verdict")
    if name not in VERDICT_EXIT:
        verdict.fault("unknown verdict '%s'" % name)
    if report.get("exit_code") != VERDICT_EXIT.get(name):
        verdict.fault("report exit code %s does not match verdict %s" % (report.get("exit_code"), name))
    if exit_code is not None and exit_code != report.get("exit_code"):
        verdict.fault("eqcheck exited %d (%s), the report says %s" % (exit_code, EXIT_MEANING.get(exit_code, "unknown"), report.get("exit_code")))
    if log["verdict"] and log["verdict"] != (name, report.get("exit_code")):
        verdict.fault("the log's verdict %s (exit %d) differs from the report's" % log["verdict"])

    # Compare points
    designs = {design.get("role"): design for design in report.get("designs", [])}
    if set(designs) != {"golden", "candidate"}:
        verdict.fault("report designs are %s, not golden and candidate" % sorted(designs))
    golden_points = points_of(designs.get("golden", {}), "golden", verdict)
    points_of(designs.get("candidate", {}), "candidate", verdict)
    comparison = report.get("comparison", {})
    comparable = comparison.get("compare_points_comparable", 0)
    compared = comparison.get("compare_points_compared", 0)
    total = comparable or golden_points
    if total == 0:
        verdict.fault("no compare points")

    for difference in comparison.get("differences", []):
        point = difference.get("golden") or difference.get("candidate") or "unnamed"
        cause = "%s in frame %s" % (comparison.get("difference_kind") or "differs", difference.get("frames", "?"))
        if difference.get("candidate") not in (None, point):
            cause += ", candidate point %s" % difference["candidate"]
        verdict.failed.append((point, cause))
    if comparison.get("differences_found", 0) != len(verdict.failed):
        verdict.fault("%s differences found, %d listed" % (comparison.get("differences_found"), len(verdict.failed)))
    if comparison.get("differences_truncated"):
        verdict.fault("the list of differences is cut short")
    for point in log["points"]:
        if point not in [failed for failed, _ in verdict.failed]:
            verdict.failed.append((point, "named in the log only"))

    diagnosis = report.get("diagnosis") or {}
    reason = "; ".join("%s: %s" % (item.get("code"), item.get("detail")) for item in report.get("reasons", []))
    if name == "EQUIVALENT" and report.get("exit_code") == 0 and comparison.get("sat_result") == "UNSAT" \
            and compared == comparable == total and not verdict.failed:
        proved = total
    else:
        proved = 0
    for item in diagnosis.get("open", []):
        verdict.undecided.append((str(item), "left open"))
    if name == "INCONCLUSIVE":
        for item in diagnosis.get("failing", []):
            verdict.undecided.append((item.get("candidate") or item.get("golden"),
                                      "differs from the golden's %s in a run from a free start, at no port" % item.get("golden")))
    undecided = total - proved - len(verdict.failed)

    if report.get("budget"):
        verdict.fault("time-out: the %s budget ran out" % report["budget"])
    if undecided > 0:
        verdict.shortfall("%s undecided" % points(undecided))
    if verdict.failed:
        verdict.shortfall("%s failed" % points(len(verdict.failed)))
    if name == "EQUIVALENT" and not report.get("claim"):
        verdict.fault("an EQUIVALENT report with no claim")
    for assumption in report.get("assumes", []):
        if not any(re.fullmatch(pattern, assumption) for pattern in ALLOWED_ASSUMPTIONS):
            verdict.fault("assumption not asked for: %s" % assumption)

    # Summary
    resources = report.get("resources", {})
    budgets = report.get("budgets", {})
    verdict.row("checker verdict", "%s (exit %s: %s)" % (name, exit_code, EXIT_MEANING.get(exit_code, "unknown")))
    verdict.row("compare points", total)
    verdict.row("proved", proved)
    verdict.row("failed", len(verdict.failed))
    verdict.row("undecided", undecided)
    verdict.row("wall time", "%.1f s of %s s" % (resources.get("wall_s", 0.0), budgets.get("wall_s")))
    verdict.row("peak memory", "%s MB" % resources.get("peak_rss_mb"))
    if report.get("claim"):
        verdict.row("claim", report["claim"])
    if report.get("why"):
        verdict.row("cause", report["why"])
    if reason:
        verdict.row("reasons", reason)
    for assumption in report.get("assumes", []):
        verdict.row("assumes", assumption)
    if report.get("hints"):
        verdict.row("hints", report["hints"])
    for note in log["notes"]:
        verdict.row("warning", note)
    for suspect in diagnosis.get("suspects", []):
        verdict.row("suspect", "%s (%s) net %s, should be %s%s" % (
            suspect.get("cell"), suspect.get("type"), suspect.get("net"), suspect.get("should_be"),
            ", proved" if suspect.get("proved") else ""))
    for note in diagnosis.get("notes", []):
        verdict.row("note", note)
    if undecided and not verdict.undecided:
        if name == "NOT-EQUIVALENT":
            cause = "not decided, since the search stops at the first difference"
        else:
            cause = reason or report.get("why") or "no cause given"
        verdict.undecided.append(("all %d other points" % undecided if verdict.failed else "all %d points" % undecided, cause))

    # A bad case passes only where a run that worked fails at the expected point
    if expect:
        named = [point for point, _ in verdict.failed]
        if name == "NOT-EQUIVALENT" and exit_code == 1 and expect in named:
            verdict.lines.insert(0, "%-22s %s" % ("expected failure", "%s, seen" % expect))
            verdict.shortfalls = []
        else:
            verdict.fault("the proof was to fail at %s" % expect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--exit-code", required=True, help="file holding eqcheck's exit code")
    parser.add_argument("--output", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--expect-failure", default="", help="compare point at which the proof must fail")
    options = parser.parse_args()

    verdict = Verdict()
    exit_code = read_exit_code(options.exit_code, verdict)
    log = read_log(options.log, verdict)
    try:
        report = json.load(open(options.report))
    except (OSError, ValueError) as error:
        verdict.fault("no report: %s" % error)
        report = None
    if exit_code == 124:
        verdict.fault("time-out: the outer time limit stopped eqcheck")
    if isinstance(report, dict):
        try:
            judge(report, exit_code, log, options.expect_failure, verdict)
        except (AttributeError, KeyError, TypeError, ValueError) as error:
            verdict.fault("a report section of unexpected shape: %s" % error)
    elif report is not None:
        verdict.fault("the report is not a JSON object")

    if options.expect_failure and report is None:
        verdict.fault("the proof was to fail at %s" % options.expect_failure)
    failing = verdict.faults + verdict.shortfalls
    status = "FAIL" if failing else "PASS"
    title = "EQUIV BAD CASE" if options.expect_failure else "EQUIV"
    text = ["%s %s" % (title, status)]
    if options.netlist:
        text.append("%-22s %s" % ("netlist", options.netlist))
    text += verdict.lines
    for point, cause in verdict.failed:
        text.append("%-22s %s  (%s)" % ("failed point", point, cause))
    for point, cause in verdict.undecided:
        text.append("%-22s %s  (%s)" % ("undecided point", point, cause))
    for fault in failing:
        text.append("%-22s %s" % ("fault", fault))
    with open(options.output, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
