#!/usr/bin/env python3
"""Sign-off report excerpt"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

PATH_MODE = "func"
PATH_COUNT = 5
PATH_REPORTS = (
    ("setup", "ss_100C_1v60", "setup.rpt", "max", "Recovery"),
    ("hold", "ff_n40C_1v95", "hold.rpt", "min", "Removal"),
)

HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):\s*(.*)$")
COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN = re.compile(r"^([^\s()]+) \(([^\s()]+)\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")

# Delay cells count as buffers, because the hold repair inserts them as such
BUFFER_BASES = ("buf", "bufbuf", "clkbuf", "clkdlybuf4s", "dlygate4sd", "dlymetal6s", "bufinv", "inv", "clkinv",
                "clkinvlp")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_[a-z]+__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|bufinv|inv"
                         r"|clkinv|clkinvlp)_\d+$")


class ReportError(Exception):
    pass


def parse_row(line, ends):
    tokens = list(re.finditer(r"\S+", line))
    values = {}
    index = 0
    while index < len(tokens) and NUMBER.match(tokens[index].group()):
        column = ends.get(tokens[index].end())
        if column is None or column in values:
            return None
        values[column] = float(tokens[index].group())
        index += 1
    if "Time" not in values or index == len(tokens):
        return None
    edge = None
    if tokens[index].group() in ("^", "v") and index + 1 < len(tokens):
        edge = tokens[index].group()
        index += 1
    return {"values": values, "edge": edge, "text": line[tokens[index].start():].strip()}


def pin_of(row):
    match = PIN.match(row["text"])
    if not match:
        return None
    name, cell = match.groups()
    if cell in ("in", "out"):
        return {"instance": name, "cell": None, "port": cell}
    instance, slash, _ = name.rpartition("/")
    if not slash:
        return None
    return {"instance": instance, "cell": cell, "port": None}


def split_name(block, index):
    # The kind in parentheses stands on the header line or, for a long name, on the next line
    name, _, kind = HEADER.match(block[index]).group(2).partition(" ")
    if not kind and index + 1 < len(block) and block[index + 1].startswith(" ") \
            and block[index + 1].strip().startswith("("):
        kind = block[index + 1].strip()
        index += 1
    return name, kind.strip(), index + 1


def parse_block(block, where, path_type):
    fields = {}
    index = 0
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = HEADER.match(block[index]) if index < len(block) else None
        if not match or match.group(1) != key:
            raise ReportError(f"{where}: path has no '{key}:' line")
        if key in ("Startpoint", "Endpoint"):
            name, kind, index = split_name(block, index)
            if not name or not kind.startswith("("):
                raise ReportError(f"{where}: {key.lower()} without a name and kind: {block[index - 1].strip()}")
            fields[key] = name
            fields[f"{key} kind"] = kind
        else:
            fields[key] = match.group(2).strip()
            index += 1
    if fields["Path Type"] != path_type:
        raise ReportError(f"{where}: path type {fields['Path Type']}, expected {path_type}")

    # Find the column header
    while index < len(block) and not block[index].strip():
        index += 1
    if index >= len(block) or block[index].split() != list(COLUMNS) + ["Description"]:
        raise ReportError(f"{where}: no column header after the path header")
    ends = {match.end(): match.group() for match in re.finditer(r"\S+", block[index]) if match.group() in COLUMNS}
    index += 1
    if index >= len(block) or set(block[index].strip()) != {"-"}:
        raise ReportError(f"{where}: no rule under the column header")
    index += 1

    # Read the arrival rows
    arrival = []
    while True:
        if index >= len(block):
            raise ReportError(f"{where}: no data arrival time")
        row = parse_row(block[index], ends)
        if row is None:
            raise ReportError(f"{where}: unknown line in the arrival section: {block[index].strip()}")
        index += 1
        if row["text"] == "data arrival time":
            arrival_time = row["values"]["Time"]
            break
        arrival.append(row)

    # Read the required rows up to the slack
    required_time = None
    slack = None
    for line in block[index:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        row = parse_row(line, ends)
        if row is None:
            raise ReportError(f"{where}: unknown line in the required section: {line.strip()}")
        if row["text"] == "data required time" and required_time is None:
            required_time = row["values"]["Time"]
        if SLACK.match(row["text"]):
            slack = row["values"]["Time"]
    if slack is None:
        raise ReportError(f"{where}: path without a slack line")
    if required_time is None:
        raise ReportError(f"{where}: no data required time")
    expected = required_time - arrival_time if path_type == "max" else arrival_time - required_time
    if abs(expected - slack) > 0.0002:
        raise ReportError(f"{where}: slack {slack} does not match required {required_time} and arrival {arrival_time}")

    # Locate the startpoint's output and the endpoint pin
    start = fields["Startpoint"]
    pins = [pin_of(row) for row in arrival]
    launch = [position for position, pin in enumerate(pins) if pin and pin["instance"] == start]
    if not launch:
        raise ReportError(f"{where}: startpoint {start} not found in the arrival rows")
    launch = launch[-1]
    if "Fanout" not in arrival[launch]["values"] or pins[launch]["port"] == "out":
        raise ReportError(f"{where}: the last row of startpoint {start} is not an output: {arrival[launch]['text']}")
    end = fields["Endpoint"]
    if not pins or not pins[-1] or pins[-1]["instance"] != end or pins[-1]["port"] == "in" or launch == len(pins) - 1:
        raise ReportError(f"{where}: the data path does not end at endpoint {end}: {arrival[-1]['text']}")

    # Count the cells between them
    cells = []
    for row, pin in zip(arrival[launch + 1:-1], pins[launch + 1:-1]):
        if not pin or not pin["cell"] or "Fanout" not in row["values"]:
            raise ReportError(f"{where}: unknown line inside the data path: {row['text']}")
        cells.append(pin["cell"])
    logic = [cell for cell in cells if not BUFFER_CELL.match(cell)]
    kind = fields["Endpoint kind"]
    return {
        "startpoint": start,
        "endpoint": end,
        "group": fields["Path Group"],
        "slack": slack,
        "depth": len(cells),
        "logic": len(logic),
        "asynchronous": fields["Path Group"] == "asynchronous" or "recovery check" in kind or "removal check" in kind,
    }


def read_paths(path, path_type):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if HEADER.match(line):
            where = f"{path}:{index + 1}"
            stop = index
            while stop < len(lines) and (HEADER.match(lines[stop]) or lines[stop].strip().startswith("(")):
                stop += 1
            while stop < len(lines) and not HEADER.match(lines[stop]):
                row = lines[stop].split()
                stop += 1
                if row[-2:] in (["slack", "(MET)"], ["slack", "(VIOLATED)"]):
                    break
            paths.append(parse_block(lines[index:stop], where, path_type))
            index = stop
        elif not line.strip() or line.startswith(("[WARNING", "[INFO")):
            index += 1
        else:
            raise ReportError(f"{path}:{index + 1}: unknown line outside a path: {line.strip()}")
    return paths


def path_rows(paths):
    lines = [f"  {'slack':>8} {'depth':>5} {'logic':>5}  {'group':12} startpoint -> endpoint"]
    for path in paths:
        lines.append(f"  {path['slack']:+8.4f} {path['depth']:5d} {path['logic']:5d}  {path['group']:12} "
                     f"{path['startpoint']} -> {path['endpoint']}")
    return lines


def worst_paths(run_dir):
    lines = ["", f"Worst paths of mode {PATH_MODE}, from the run's own timing reports "
             f"(report_checks, five paths of each path group).",
             "Depth counts the cells on the data path from the startpoint's output to the endpoint pin, "
             "the launching register excluded.",
             f"Logic is the same count without buffers and inverters ({', '.join(BUFFER_BASES)}).",
             "Recovery and removal checks (path group asynchronous) are not setup or hold paths. "
             "They are listed apart under each table and left out of its five."]
    for kind, corner, name, path_type, check in PATH_REPORTS:
        report = run_dir / "timing" / PATH_MODE / corner / name
        paths = read_paths(report, path_type)
        timed = sorted((path for path in paths if not path["asynchronous"]), key=lambda path: path["slack"])
        other = sorted((path for path in paths if path["asynchronous"]), key=lambda path: path["slack"])
        print(f"signoff_excerpt: read {len(timed)} {kind} and {len(other)} {check.lower()} paths from {report}")
        if len(timed) < PATH_COUNT:
            raise ReportError(f"{report} holds {len(timed)} {kind} paths, fewer than {PATH_COUNT}")
        lines += ["", f"Worst {PATH_COUNT} {kind} paths at {corner} (slack in ns), "
                  f"from timing/{PATH_MODE}/{corner}/{name}:"]
        lines += path_rows(timed[:PATH_COUNT])
        lines.append(f"  {check} checks in the same report, apart from the {kind} paths:")
        lines += path_rows(other) if other else ["  none"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="report.json of a sign-off run")
    parser.add_argument("--run", required=True, help="run label, such as 026")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run-dir", type=Path, help="the run's folder with timing/ (default: the report's folder)")
    args = parser.parse_args()
    run_dir = args.run_dir or args.report.parent

    try:
        report = json.loads(args.report.read_text())
    except (OSError, ValueError) as error:
        print(f"signoff_excerpt: cannot read {args.report}: {error}", file=sys.stderr)
        return 1
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            print(f"signoff_excerpt: {args.report} has no '{key}'", file=sys.stderr)
            return 1
    checks = report["checks"]
    lines = [
        f"Sign-off excerpt, run {args.run}",
        f"Generated by flow/signoff_excerpt.py from the run's report.json (sign-off {report.get('version', '?')}).",
        "",
        f"Verdict: {report['verdict']}",
        "",
        "Checks:",
    ]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"  {check.get('status', '?').upper():6} {name:12} {passed} of {len(items)} items passed")
    if report.get("not_run"):
        lines.append(f"  not run: {', '.join(report['not_run'])}")

    if "slack" in checks:
        figures = checks["slack"].get("figures", {})
        lines += ["", "Slack (ns), worst over all paths of each mode and corner:",
                  f"  {'mode':6} {'corner':14} {'setup':>9} {'hold':>9}"]
        for mode in MODES:
            for corner in CORNERS:
                values = []
                for kind in ("setup", "hold"):
                    figure = figures.get(f"{kind}_slack_{mode}_{corner}_ns")
                    if figure is None:
                        print(f"signoff_excerpt: no {kind} slack for {mode} {corner}", file=sys.stderr)
                        return 1
                    values.append(f"{figure['value']:+9.3f}")
                lines.append(f"  {mode:6} {corner:14} {values[0]} {values[1]}")

    try:
        lines += worst_paths(run_dir)
    except ReportError as error:
        print(f"signoff_excerpt: {error}", file=sys.stderr)
        return 1

    lines += ["", "Items that did not pass:"]
    count = 0
    for name, check in checks.items():
        for item in check.get("items", []):
            if item.get("status") == "pass":
                continue
            count += 1
            lines.append(f"  {name} {item.get('name')} [{item.get('status')}]: {item.get('text')}")
            if item.get("pending"):
                lines.append(f"      pending: {item['pending']}")
    if count == 0:
        lines.append("  none")

    lines += ["", "Main figures:"]
    for key, value in sorted(report["figures"].items()):
        lines.append(f"  {key} = {value}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpt: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
