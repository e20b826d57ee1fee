#!/usr/bin/env python3
"""Excerpts of the worst setup and hold paths of a sign-off run, in reStructuredText."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

CHECKS = [("func", "slow_1p08V_125C", "setup", "max"),
          ("func", "fast_1p32V_m40C", "hold", "min"),
          ("shift", "slow_1p08V_125C", "setup", "max"),
          ("shift", "fast_1p32V_m40C", "hold", "min")]
MAX_LINES = 40

ROW = re.compile(r"^(?P<numbers>(?:\s+-?\d+(?:\.\d+)?)+)\s+(?:(?P<edge>[\^v])\s)?(?P<text>\S.*?)\s*$")
CELL = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^()]+)\)$")
COLUMNS = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
SEPARATOR = re.compile(r"^-{20,}$")
TREE_CELL = re.compile(r"^(in|sg13g2_(buf|inv|dlygate\w*)_\d+)$")
NAMED = re.compile(r"^(?P<name>\S+)(?:\s+\((?P<kind>.*)\))?$")


class Unparsed(Exception):
    pass


class Row:
    def __init__(self, line, number):
        self.line = line.rstrip()
        match = ROW.match(self.line)
        if not match:
            raise Unparsed(f"line {number}: not a path row: '{self.line.strip()}'")
        self.time = match["numbers"].split()[-1]
        self.text = match["text"]
        cell = CELL.match(self.text) if match["edge"] else None
        self.pin = cell["pin"] if cell else None
        self.cell = cell["cell"] if cell else None


class TimingPath:
    pass


class Reader:
    def __init__(self, lines):
        self.lines = lines
        self.at = 0

    def peek(self):
        return self.lines[self.at] if self.at < len(self.lines) else None

    def take(self, what):
        line = self.peek()
        if line is None:
            raise Unparsed(f"the report ends where {what} should follow")
        self.at += 1
        return line

    def field(self, key):
        line = self.take(f"'{key}:'")
        if not line.startswith(key + ":"):
            raise Unparsed(f"line {self.at}: '{key}:' expected, found '{line.strip()}'")
        value = line[len(key) + 1:].strip()
        following = self.peek()
        if following is not None and following.startswith(" ") and following.strip().startswith("("):
            value += " " + self.take("a continuation").strip()
        return value

    def rows_until(self, text):
        rows = []
        while True:
            line = self.take(f"'{text}'")
            row = Row(line, self.at)
            rows.append(row)
            if row.text == text:
                return rows


def named(value):
    match = NAMED.match(value)
    if not match:
        raise Unparsed(f"cannot read the name in '{value}'")
    clock = re.search(r"clocked by (\S+?)\)?$", match["kind"] or "")
    return match["name"], match["kind"] or "", clock[1] if clock else None


def read_path(reader):
    path = TimingPath()
    path.first_line = reader.at + 1
    path.start, path.start_kind, path.start_clock = named(reader.field("Startpoint"))
    path.end, path.end_kind, path.end_clock = named(reader.field("Endpoint"))
    path.group = reader.field("Path Group")
    path.side = reader.field("Path Type")
    if reader.take("a blank line").strip():
        raise Unparsed(f"line {reader.at}: blank line expected after the path header")

    path.columns = reader.take("the column header").rstrip()
    if not COLUMNS.match(path.columns):
        raise Unparsed(f"line {reader.at}: unknown column header '{path.columns}'")
    path.rule = reader.take("the header rule").rstrip()
    if not SEPARATOR.match(path.rule):
        raise Unparsed(f"line {reader.at}: rule expected under the column header")

    path.arrival_rows = reader.rows_until("data arrival time")
    if reader.take("a blank line").strip():
        raise Unparsed(f"line {reader.at}: blank line expected after the data arrival time")
    path.required_rows = reader.rows_until("data required time")

    path.summary = [reader.take("the summary").rstrip() for _ in range(5)]
    if not (SEPARATOR.match(path.summary[0]) and SEPARATOR.match(path.summary[3])):
        raise Unparsed(f"line {reader.at}: the slack summary has no rules")
    summary = [Row(line, reader.at - 5 + offset) for offset, line in enumerate(path.summary) if offset in (1, 2, 4)]
    status = re.match(r"^slack \((MET|VIOLATED)\)$", summary[2].text)
    if [row.text for row in summary[:2]] != ["data required time", "data arrival time"] or not status:
        raise Unparsed(f"line {reader.at}: unknown slack summary")

    path.arrival = path.arrival_rows[-1].time
    path.required = path.required_rows[-1].time
    path.slack = summary[2].time
    path.status = status[1]
    difference = float(path.required) - float(path.arrival)
    if path.side == "min":
        difference = -difference
    if abs(difference - float(path.slack)) > 0.00015:
        raise Unparsed(f"line {reader.at}: slack {path.slack} does not follow from arrival "
                       f"{path.arrival} and required {path.required}")
    return path


def read_report(report, side):
    if not report.is_file():
        raise Unparsed("missing")
    lines = report.read_text(errors="replace").splitlines()
    if not any(line.strip() for line in lines):
        raise Unparsed("empty")

    reader = Reader(lines)
    paths = []
    while reader.peek() is not None:
        line = reader.peek()
        if not line.strip():
            reader.at += 1
        elif line.startswith("Startpoint:"):
            paths.append(read_path(reader))
        else:
            raise Unparsed(f"line {reader.at + 1}: unparsed '{line.strip()}'")
    if not paths:
        raise Unparsed("no path")
    for path in paths:
        if path.side != side:
            raise Unparsed(f"line {path.first_line}: path type {path.side}, expected {side}")
    return min(paths, key=lambda path: float(path.slack))


# Sign-off writes its own worst slack beside the report, so a report cut short between two
# path groups is caught here rather than giving a better figure than the run's.
def compare_worst(report, side, path):
    facts = report.parent / "sta.tsv"
    if not facts.is_file():
        return
    worst = [line.split("\t")[2] for line in facts.read_text().splitlines()
             if line.startswith(f"worst\t{side}\t")]
    if len(worst) != 1:
        raise Unparsed(f"{facts.name} holds no single worst {side} slack")
    if abs(float(worst[0]) - float(path.slack)) > 0.0001:
        raise Unparsed(f"worst slack {path.slack} differs from {facts.name}'s {worst[0]}")


def elided(count, what, column):
    return " " * column + f"... {count} {what} lines ..."


# Buffers and inverters of the clock tree are left out, so that what stays is the clock pin,
# the clock gates and whatever else the tree passes through.
def clock_rows(rows, column):
    cells = [index for index, row in enumerate(rows) if row.pin is not None]
    plain = {index for index in cells[:-1] if TREE_CELL.match(rows[index].cell)}
    kept = []
    run = []
    for index, row in enumerate(rows + [None]):
        if index in plain:
            run.append(row.line)
            continue
        kept += [elided(len(run), "clock network", column)] if len(run) > 1 else run
        run = []
        if row is not None:
            kept.append(row.line)
    return kept


def launch_length(path):
    rows = path.arrival_rows
    if "input port" in path.start_kind:
        for index, row in enumerate(rows):
            if row.text == "input external delay":
                return index
        return 0
    for index, row in enumerate(rows):
        if row.pin is not None and row.pin.startswith(path.start + "/"):
            return index + 1
    return 0


def excerpt(path):
    column = path.columns.index("Description")
    launch = launch_length(path)
    launch_lines = clock_rows(path.arrival_rows[:launch], column)
    data = [row.line for row in path.arrival_rows[launch:-1]]
    capture_lines = clock_rows(path.required_rows, column)

    fixed = 2 + len(launch_lines) + 1 + 1 + len(capture_lines) + len(path.summary)
    room = max(MAX_LINES - fixed, 7)
    if len(data) > room:
        head = (room - 1) // 2
        tail = room - 1 - head
        data = data[:head] + [elided(len(data) - head - tail, "data path", column)] + data[-tail:]

    return ([path.columns, path.rule] + launch_lines + data + [path.arrival_rows[-1].line, ""]
            + capture_lines + path.summary)


def clocked(name, clock):
    return f"``{name}`` ({clock})" if clock else f"``{name}``"


def section(mode, corner, check, path):
    title = f"{mode} {check} at {corner}"
    summary = (f"From {clocked(path.start, path.start_clock)} to {clocked(path.end, path.end_clock)}, "
               f"path group ``{path.group}``: data arrival {path.arrival} ns, required {path.required} ns, "
               f"slack {path.slack} ns ({path.status}).")
    lines = [title, "~" * len(title), ""] + textwrap.wrap(summary, 95, break_on_hyphens=False)
    lines += ["", ".. code-block:: text", ""]
    lines += [f"   {line}".rstrip() for line in excerpt(path)]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder, for example build/signoff/gandak_trg")
    args = parser.parse_args()
    folder = Path(args.folder)

    output = [f".. written by scripts/path_excerpt.py from {args.folder}", ""]
    failures = []
    for mode, corner, check, side in CHECKS:
        if mode != "func" and not (folder / "timing" / mode).is_dir():
            output += [f".. no {mode} mode timing in {args.folder}", ""]
            continue
        report = folder / "timing" / mode / corner / f"{check}.rpt"
        try:
            path = read_report(report, side)
            compare_worst(report, side, path)
        except (Unparsed, OSError, ValueError) as error:
            failures.append(f"FAIL path_excerpt: {report}: {error}")
            continue
        output += section(mode, corner, check, path)

    if failures:
        print("\n".join(failures), file=sys.stderr)
        return 1
    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
