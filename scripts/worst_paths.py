#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The sign-off timing reports list at most this many paths of each group.
GROUP_LIMIT = 5

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
MESSAGE = re.compile(r"^\[(?:WARNING|INFO) [A-Z]+-\d+\] ")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
NOTE = re.compile(r"^\s+\((.*)\)$")
PIN_ROW = re.compile(r"^[\^v] (\S+) \(([^()]+)\)$")
CLOCK_ROW = re.compile(r"^(?:clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:ideal|propagated)\))$")
INPUT_ROW = re.compile(r"^[\^v] input external delay$")
SLACK_ROW = re.compile(r"^slack \((?:MET|VIOLATED)\)$")
LIBRARY_ROW = re.compile(r"^library (setup|hold|recovery|removal) time$")
ADJUSTMENTS = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism"}
LIMIT_ROWS = ("max_delay", "min_delay")
MAX_CHECKS = ("setup", "recovery", "output setup")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")


class ReportError(Exception):
    pass


class Lines:
    def __init__(self, path):
        self.path = path
        try:
            self.lines = path.read_text().splitlines()
        except OSError as error:
            raise ReportError(f"{path}: cannot read: {error.strerror}")
        self.index = 0

    def where(self, number=None):
        return f"{self.path}:{self.index if number is None else number}"

    def peek(self):
        return self.lines[self.index] if self.index < len(self.lines) else None

    def take(self, what):
        if self.index >= len(self.lines):
            raise ReportError(f"{self.path}: ends where {what} was expected")
        self.index += 1
        return self.lines[self.index - 1]

    def expect(self, pattern, what):
        line = self.take(what)
        match = re.match(pattern, line)
        if not match:
            raise ReportError(f"{self.where()}: {what} expected, found: {line.strip()[:100]}")
        return match


# REPORT ROWS
# Numbers are right-aligned under the header, so each is placed by where it ends.
def column_ends(header):
    ends = {}
    for name in COLUMNS:
        match = re.search(rf"\b{name}\b", header)
        if not match:
            raise ReportError(f"no {name} column in the header")
        ends[match.end()] = name
    return ends


def parse_row(line, ends, where):
    values = {}
    text = ""
    for token in re.finditer(r"\S+", line):
        if not NUMBER.fullmatch(token.group()):
            text = line[token.start():].rstrip()
            break
        name = ends.get(token.end())
        if name is None or name in values:
            raise ReportError(f"{where}: number out of its column: {line.strip()[:100]}")
        values[name] = token.group()
    if "Time" not in values or not text:
        raise ReportError(f"{where}: unparsed row: {line.strip()[:100]}")
    return {"delay": values.get("Delay"), "time": values["Time"], "text": text, "where": where}


def unit(token):
    return 10.0 ** -len(token.partition(".")[2])


# Each time must be the time above plus the row's delay, to within the rounding of the three.
def read_section(lines, ends, terminator):
    rows = []
    time = 0.0
    while True:
        line = lines.take(f"the {terminator} row")
        row = parse_row(line, ends, lines.where())
        unit_time = unit(row["time"])
        if row["delay"] is not None:
            if abs(time + float(row["delay"]) - float(row["time"])) > 1.5 * unit_time + 1e-9:
                raise ReportError(f"{row['where']}: time {row['time']} is not {time:.4f} plus the delay {row['delay']}")
        elif abs(float(row["time"]) - time) > 0.5 * unit_time + 1e-9:
            raise ReportError(f"{row['where']}: time {row['time']} differs from the row above ({time:.4f})")
        time = float(row["time"])
        if row["text"] == terminator:
            return rows, row
        rows.append(row)


def instance(row):
    match = PIN_ROW.match(row["text"])
    if not match:
        return None
    return match.group(1).rsplit("/", 1)[0] if "/" in match.group(1) else match.group(1)


# PATHS
def read_point(lines, kind):
    match = lines.expect(POINT, f"{kind}:")
    if match.group(1) != kind:
        raise ReportError(f"{lines.where()}: {kind}: expected")
    note = match.group(3)
    if note is None:
        note = lines.expect(NOTE, f"the {kind.lower()}'s description").group(1)
    return match.group(2), note


def read_path(lines, path_type):
    start = lines.index + 1
    startpoint, start_note = read_point(lines, "Startpoint")
    endpoint, _ = read_point(lines, "Endpoint")
    group = lines.expect(r"^Path Group: (.+)$", "Path Group:").group(1)
    found_type = lines.expect(r"^Path Type: (\w+)$", "Path Type:").group(1)
    if found_type != path_type:
        raise ReportError(f"{lines.where()}: path type {found_type} in a report of {path_type} paths")
    lines.expect(r"^$", "a blank line")
    ends = column_ends(lines.expect(r"^Fanout\s.*Description$", "the column header").group(0))
    lines.expect(r"^-+$", "a rule")

    # Data arrival
    arrival_rows, arrival_end = read_section(lines, ends, "data arrival time")
    arrival = float(arrival_end["time"])
    for row in arrival_rows:
        if not (PIN_ROW.match(row["text"]) or CLOCK_ROW.match(row["text"]) or INPUT_ROW.match(row["text"])):
            raise ReportError(f"{row['where']}: unparsed row: {row['text'][:100]}")
    if "input port" in start_note:
        launch_rows = [row for row in arrival_rows if INPUT_ROW.match(row["text"])]
    else:
        launch_rows = [row for row in arrival_rows if instance(row) == startpoint]
    if not launch_rows:
        raise ReportError(f"{lines.path}:{start}: no clock pin or input delay of {startpoint} in the path")
    launch = launch_rows[0]

    # Data required
    lines.expect(r"^$", "a blank line")
    required_rows, required_end = read_section(lines, ends, "data required time")
    capture = None
    parts = {"uncertainty": None, "pessimism": None, "check": None}
    check = None
    for row in required_rows:
        text = row["text"]
        library = LIBRARY_ROW.match(text)
        if PIN_ROW.match(text) or CLOCK_ROW.match(text) or text in LIMIT_ROWS:
            if any(parts.values()):
                raise ReportError(f"{row['where']}: capture clock row after the check rows")
            capture = row
            continue
        if text in ADJUSTMENTS:
            name = ADJUSTMENTS[text]
        elif library:
            name = "check"
            check = library.group(1)
        elif text == "output external delay":
            name = "check"
            check = "output " + ("setup" if path_type == "max" else "hold")
        else:
            raise ReportError(f"{row['where']}: unparsed row: {text[:100]}")
        if parts[name] is not None or row["delay"] is None:
            raise ReportError(f"{row['where']}: second {text} row, or one without a delay")
        parts[name] = row
    if capture is None:
        raise ReportError(f"{lines.path}:{start}: no capture clock in the path")
    if check is None:
        check = "setup" if path_type == "max" else "hold"
    if (check in MAX_CHECKS) != (path_type == "max"):
        raise ReportError(f"{lines.path}:{start}: {check} check in a {path_type} path")

    # Summary
    lines.expect(r"^-+$", "a rule")
    summary = parse_row(lines.take("data required time"), ends, lines.where())
    if summary["text"] != "data required time" or summary["time"] != required_end["time"]:
        raise ReportError(f"{summary['where']}: data required time {required_end['time']} expected")
    summary = parse_row(lines.take("data arrival time"), ends, lines.where())
    if summary["text"] != "data arrival time" or float(summary["time"]) != -arrival:
        raise ReportError(f"{summary['where']}: data arrival time -{arrival_end['time']} expected")
    lines.expect(r"^-+$", "a rule")
    slack_row = parse_row(lines.take("slack"), ends, lines.where())
    if not SLACK_ROW.match(slack_row["text"]):
        raise ReportError(f"{slack_row['where']}: slack row expected")
    slack = float(slack_row["time"])

    # The parts must give the reported slack
    values = {name: float(row["delay"]) if row else 0.0 for name, row in parts.items()}
    launch_time = float(launch["time"])
    capture_time = float(capture["time"])
    data = arrival - launch_time
    limit = capture_time + sum(values.values())
    total = limit - launch_time - data if path_type == "max" else launch_time + data - limit
    terms = 3 + sum(row is not None for row in parts.values())
    if abs(total - slack) > 0.5 * unit(slack_row["time"]) * terms + 1e-9:
        raise ReportError(f"{lines.path}:{start}: parts of the path from {startpoint} to {endpoint} "
                          f"add up to {total:.4f}, but its slack is {slack_row['time']}")

    digits = len(slack_row["time"].partition(".")[2])
    launch_cell = launch["time"] + (" (input delay)" if "input port" in start_note else "")
    capture_cell = capture["time"] + (f" ({capture['text']})" if capture["text"] in LIMIT_ROWS else "")
    return {
        "check": check, "group": group, "startpoint": startpoint, "endpoint": endpoint, "slack": slack,
        "cells": [slack_row["time"], launch_cell, f"{data:.{digits}f}", capture_cell]
                 + [row["delay"] if row else f"{0:.{digits}f}" for row in parts.values()],
    }


def read_report(path, path_type):
    lines = Lines(path)
    paths = []
    while lines.peek() is not None:
        line = lines.peek()
        if line.startswith("Startpoint:"):
            paths.append(read_path(lines, path_type))
        elif not line.strip() or MESSAGE.match(line) or line.strip() == "No paths found.":
            lines.take("")
        else:
            raise ReportError(f"{lines.where(lines.index + 1)}: unparsed line: {line.strip()[:100]}")
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    if lines.lines[-2:] != ["", ""]:
        raise ReportError(f"{path}: report does not end after the blank lines of its last path")
    return paths


# TABLES
def literal(name):
    return f"``{name}``"


def table(mode, side, corner, paths, count):
    worst = sorted(paths, key=lambda path: path["slack"])[:count]
    cutoff = worst[-1]["slack"]
    groups = {}
    for path in paths:
        groups.setdefault(path["group"], []).append(path["slack"])
    capped = sorted(group for group, slacks in groups.items()
                    if len(slacks) >= GROUP_LIMIT and (max(slacks) < cutoff or len(worst) < count))

    title = f"Worst {side} paths of {mode} at {corner}"
    if capped:
        title += (f" (an unlisted path of {' or '.join(capped)} can be worse than the last row, because the"
                  f" report lists {GROUP_LIMIT} paths of each group)")
    header = ["Mode", "Check", "Group", "Startpoint", "Endpoint", "Slack (ns)", "Launch clock (ns)",
              "Data path (ns)", "Capture clock (ns)", "Uncertainty (ns)", "CRPR (ns)",
              "Library time or output delay (ns)"]
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    rows = [header] + [[mode, path["check"], path["group"], literal(path["startpoint"]), literal(path["endpoint"])]
                       + path["cells"] for path in worst]
    for row in rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of each mode from sign-off timing reports.")
    parser.add_argument("--timing", required=True, type=Path, help="timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func_a", "func_b", "shift"])
    parser.add_argument("--setup-corner", default="ss_100C_1v60")
    parser.add_argument("--hold-corner", default="ff_n40C_1v95")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--source", help="names the run in the comment above the tables")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    blocks = [f".. generated by scripts/worst_paths.py from {args.source or args.timing}"]
    try:
        for mode in args.modes:
            for side, corner, report, path_type in (("setup", args.setup_corner, "setup.rpt", "max"),
                                                    ("hold", args.hold_corner, "hold.rpt", "min")):
                paths = read_report(args.timing / mode / corner / report, path_type)
                blocks.append(table(mode, side, corner, paths, args.count))
    except ReportError as error:
        sys.exit(f"worst_paths.py: {error}")
    print("\n\n".join(blocks))


if __name__ == "__main__":
    main()
