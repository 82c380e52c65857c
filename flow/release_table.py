#!/usr/bin/env python3
# Sign-off figures of two releases

import argparse
import json
import os
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STEPPINGS = {"tpcc": "A0", "tpcc_b0": "B0", "tpcc_a1": "A1"}
WHOLE_VERDICTS = ("PASS", "OPEN", "FAIL")
MODES = ("func", "shift")
CORNERS = (("ss", "ss_100C_1v60", "slow"), ("tt", "tt_025C_1v80", "typical"), ("ff", "ff_n40C_1v95", "fast"))
CLOCKS = ("clk", "ring_clk")
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")

# Direction of each figure: "higher" when a rise is worse, "lower" when a fall is
HIGHER = "higher"
LOWER = "lower"

CLOCK_HEAD = re.compile(r"^clock tree of (\S+), mode (\S+), corner (\S+), (.+)$")
CLOCK_LINE = re.compile(r"^(\w+): (\d+) sinks, insertion delay min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+), "
                        r"skew (-?[\d.]+)$")


class InputError(Exception):
    pass


def log(text):
    print(f"release_table: {text}", flush=True)


def shown(path):
    try:
        return str(Path(path).absolute().relative_to(ROOT))
    except ValueError:
        return str(path)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{what} {shown(path)}: {error}")


# Figures and their rows

def figure_list():
    # Each entry: name, label, unit, decimals, direction worse, percent change
    figures = []
    for check in ("setup", "hold"):
        for mode in MODES:
            for label, corner, _ in CORNERS:
                figures.append((f"{check}_slack_{mode}_{corner}_ns", f"{check.capitalize()} slack, {mode} at {label}",
                                "ns", 3, LOWER, False))
    figures += [
        ("power_mw", "Power on the workload", "mW", 2, HIGHER, True),
        ("clock_power_mw", "Clock power", "mW", 2, HIGHER, True),
        ("macro_power_mw", "SRAM power", "mW", 2, HIGHER, True),
        ("ir_drop_pct", "Static IR drop", "%", 3, HIGHER, False),
        ("ir_drop_mv", "Static IR drop", "mV", 2, HIGHER, True),
        ("wire_length_um", "Wire length", "um", 0, HIGHER, True),
    ]
    for layer in LAYERS:
        figures.append((f"wire_length_{layer}_um", f"Wire length on {layer}", "um", 0, HIGHER, True))
    figures += [
        ("vias", "Vias", "", 0, HIGHER, True),
        ("placed_cells", "Placed cells", "", 0, HIGHER, True),
        ("logic_cells", "Logic cells", "", 0, HIGHER, True),
        ("cell_area_um2", "Cell area", "um2", 0, HIGHER, True),
        # Same outline and macros, so a higher utilisation means more cell area
        ("utilisation_pct", "Utilisation", "%", 2, HIGHER, False),
    ]
    # A later clock arrival is worse, because the top sees it as the block's latency
    for clock in CLOCKS:
        for mode in MODES:
            for label, corner, _ in CORNERS:
                figures.append((f"clock_arrival_{clock}_{mode}_{corner}_ns",
                                f"Clock arrival of {clock}, {mode} at {label}", "ns", 3, HIGHER, False))
    figures += [
        ("drc_violations", "DRC violations", "", 0, HIGHER, False),
        ("router_violations", "Router violations", "", 0, HIGHER, False),
    ]
    return figures


def read_report(path, side):
    what = f"{side} sign-off report"
    text = read_text(path, what)
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{what} {shown(path)}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) or not report["figures"]:
        raise InputError(f"{what} {shown(path)}: no figures")
    if report.get("name") not in STEPPINGS:
        raise InputError(f"{what} {shown(path)} is of {report.get('name')}, not of {' or '.join(STEPPINGS)}")
    # A run with --only or --early leaves checks out, so its figures are not the whole layout's
    if report.get("verdict") not in WHOLE_VERDICTS or report.get("not_run"):
        raise InputError(f"{what} {shown(path)} is not of a whole run "
                         f"(verdict {report.get('verdict')}, {len(report.get('not_run') or [])} checks not run)")
    return report


def value_of(report, name):
    value = report["figures"].get(name)
    if value is None:
        return None
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"figure {name} is {value!r}, not a number")
    return float(value)


def number(value, decimals, signed=False):
    # Print a rounded negative zero as zero
    if round(value, decimals) == 0:
        value = 0.0
    return f"{value:+,.{decimals}f}" if signed else f"{value:,.{decimals}f}"


def with_unit(text, unit):
    if not unit:
        return text
    return f"{text}{unit}" if unit == "%" else f"{text} {unit}"


def compare_row(label, unit, decimals, direction, percent, before, after, signed_values=False):
    change = round(after - before, decimals)
    if change == 0:
        change_text = "none"
    else:
        change_text = with_unit(number(change, decimals, signed=True), unit)
        if percent and before:
            change_text += f" ({(after - before) / abs(before) * 100:+.2f}%)"
    worse = change > 0 if direction == HIGHER else change < 0
    return [label, with_unit(number(before, decimals, signed_values), unit),
            with_unit(number(after, decimals, signed_values), unit), change_text, "worse" if worse else ""]


def figure_rows(before, after, optional):
    rows = []
    missing = []
    for name, label, unit, decimals, direction, percent in figure_list():
        values = {}
        for side, report in (("before", before), ("after", after)):
            try:
                values[side] = value_of(report, name)
            except InputError as error:
                raise InputError(f"{side} sign-off report: {error}")
        old, new = values["before"], values["after"]
        if old is None or new is None:
            sides = [side for side, value in (("before", old), ("after", new)) if value is None]
            if name not in optional:
                missing.append(f"{name} ({' and '.join(sides)})")
                continue
            cells = ["not given" if value is None else with_unit(number(value, decimals), unit) for value in (old, new)]
            rows.append([f"{label} (``{name}``)", *cells, "", ""])
            continue
        rows.append(compare_row(label, unit, decimals, direction, percent, old, new, "_slack_" in name))
    if missing:
        raise InputError(f"missing figures: {', '.join(missing)}")
    return rows


# Clock reports

def read_clocks(path, side):
    where = f"{side} clock report {shown(path)}"
    lines = read_text(path, f"{side} clock report").splitlines()
    if not lines:
        raise InputError(f"{where}: empty")
    head = CLOCK_HEAD.match(lines[0])
    if not head:
        raise InputError(f"{where}: no 'clock tree of' title line")
    unreached = [line for line in lines if line.startswith("unreached ") or line.endswith(": no sinks found")]
    if unreached:
        raise InputError(f"{where}: {len(unreached)} sinks without a clock arrival, first: {unreached[0]}")
    result = {"path": path, "mode": head.group(2), "corner": head.group(3),
              "wires": head.group(4).split(" ", 1)[0], "clocks": {}}
    for line in lines[1:]:
        match = CLOCK_LINE.match(line)
        if match:
            name = match.group(1)
            if name in result["clocks"]:
                raise InputError(f"{where}: {name} is given twice")
            sinks, low, mean, high, skew = match.groups()[1:]
            result["clocks"][name] = {"sinks": int(sinks), "min": float(low), "mean": float(mean),
                                      "max": float(high), "skew": float(skew)}
        elif re.match(r"^\w+: ", line) and "sinks" in line:
            raise InputError(f"{where}: unparsed clock line: {line.strip()}")
    for name in CLOCKS:
        if name not in result["clocks"]:
            raise InputError(f"{where}: no summary line of {name}")
    return result


def pair_clocks(before_paths, after_paths):
    reports = {"before": {}, "after": {}}
    for side, paths in (("before", before_paths), ("after", after_paths)):
        for path in paths:
            log(f"reading {side} clock report {shown(path)}")
            report = read_clocks(path, side)
            key = (report["mode"], report["corner"])
            if key in reports[side]:
                raise InputError(f"{side} clock reports: two of mode {key[0]} at corner {key[1]}")
            reports[side][key] = report
    if set(reports["before"]) != set(reports["after"]):
        unpaired = sorted(set(reports["before"]) ^ set(reports["after"]))
        raise InputError("clock reports without a partner: "
                         + ", ".join(f"mode {mode} at {corner}" for mode, corner in unpaired))
    for key, old in reports["before"].items():
        if old["wires"] != reports["after"][key]["wires"]:
            raise InputError(f"clock reports of mode {key[0]} at {key[1]}: wires {old['wires']} before, "
                             f"{reports['after'][key]['wires']} after")
    order = {kind: index for index, (_, _, kind) in enumerate(CORNERS)}
    keys = sorted(reports["before"], key=lambda key: (key[0], order.get(key[1], len(order)), key[1]))
    return [(key, reports["before"][key], reports["after"][key]) for key in keys]


def clock_rows(pairs):
    labels = {kind: label for label, _, kind in CORNERS}
    rows = []
    for (mode, corner), old, new in pairs:
        where = f"{mode} at {labels.get(corner, corner)}"
        for name in CLOCKS:
            a, b = old["clocks"][name], new["clocks"][name]
            # A layout may add sinks (spare flops), so their count is a row of its own
            if a["sinks"] != b["sinks"]:
                rows.append([f"Sinks of {name}, {where}", str(a["sinks"]), str(b["sinks"]),
                             f"{b['sinks'] - a['sinks']:+d}", ""])
            # The range row is marked by its latest sink, which sets the latency the top sees
            low = round(b["min"] - a["min"], 3)
            high = round(b["max"] - a["max"], 3)
            change = "none" if low == 0 and high == 0 else \
                f"{number(low, 3, True)} / {number(high, 3, True)} ns"
            rows.append([f"Insertion delay of {name}, {where}, min to max",
                         f"{a['min']:.3f} to {a['max']:.3f} ns", f"{b['min']:.3f} to {b['max']:.3f} ns", change,
                         "worse" if high > 0 else ""])
            rows.append(compare_row(f"Skew of {name}, {where}", "ns", 3, HIGHER, False, a["skew"], b["skew"]))
    return rows


# Output

def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def write_rst(out, command, stepping, labels, inputs, tables):
    title = f"Sign-off figures of {stepping}, {labels[0]} and {labels[1]}"
    lines = [".. Generated by flow/release_table.py; do not edit.", ".. Inputs:"]
    lines += [f"..   {name}: {path}" for name, path in inputs]
    lines += ["", title, "=" * len(title), "",
              f"Generated by ``{command}``. A row is marked worse where the {labels[1]} figure is worse than the "
              f"{labels[0]} one: lower slack, and more power, IR drop, wire, vias, cells, cell area, utilisation, "
              "clock arrival, insertion delay, skew or violations.", ""]
    for title, rows in tables:
        lines += list_table(title, ["Figure", labels[0], labels[1], "Change", "Worse"], rows, [34, 18, 18, 20, 10])
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_name(out.name + ".tmp")
    temporary.write_text("\n".join(lines))
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Write a before-and-after table of one stepping's sign-off figures.")
    parser.add_argument("--before", type=Path, required=True, help="sign-off report.json of the earlier release")
    parser.add_argument("--after", type=Path, required=True, help="sign-off report.json of the new run")
    parser.add_argument("--before-label", default="Before", help="column title of the earlier release")
    parser.add_argument("--after-label", default="After", help="column title of the new run")
    parser.add_argument("--clocks-before", type=Path, action="append", default=[],
                        help="clock report of the earlier release, once per corner")
    parser.add_argument("--clocks-after", type=Path, action="append", default=[],
                        help="clock report of the new run, once per corner")
    parser.add_argument("--optional", action="append", default=[], help="figure that may be missing on a side")
    parser.add_argument("--across", action="store_true",
                        help="compare two steppings' reports, such as A1 against A0, rather than two releases")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    command = shlex.join(["flow/release_table.py"] + [shown(arg) if os.sep in arg else arg for arg in sys.argv[1:]])

    known = {entry[0] for entry in figure_list()}
    unknown = [name for name in args.optional if name not in known]
    if unknown:
        log(f"FAIL --optional names figures the table has not: {', '.join(unknown)}")
        return 1

    # Read the reports
    errors = []
    reports = {}
    for side, path in (("before", args.before), ("after", args.after)):
        log(f"reading {side} sign-off report {shown(path)}")
        try:
            reports[side] = read_report(path, side)
        except InputError as error:
            errors.append(str(error))
    if len(reports) == 2 and not args.across and reports["before"]["name"] != reports["after"]["name"]:
        errors.append(f"the reports are of {reports['before']['name']} before and {reports['after']['name']} after")
    pairs = []
    try:
        pairs = pair_clocks(args.clocks_before, args.clocks_after)
    except InputError as error:
        errors.append(str(error))
    if errors:
        for error in errors:
            log(f"FAIL {error}")
        log(f"FAIL {len(errors)} inputs missing or unread; {shown(args.out)} is not written")
        return 1

    # Build the tables
    try:
        tables = [("Sign-off figures", figure_rows(reports["before"], reports["after"], set(args.optional)))]
        if pairs:
            tables.append(("Clock trees", clock_rows(pairs)))
    except InputError as error:
        log(f"FAIL {error}; {shown(args.out)} is not written")
        return 1
    stepping = STEPPINGS[reports["before"]["name"]]
    if args.across:
        stepping = f"{STEPPINGS[reports['after']['name']]} against {stepping}"
    inputs = [("before sign-off report", shown(args.before)), ("after sign-off report", shown(args.after))]
    for (mode, corner), old, new in pairs:
        inputs += [(f"before clock report, {mode} at {corner}", shown(old["path"])),
                   (f"after clock report, {mode} at {corner}", shown(new["path"]))]
    write_rst(args.out, command, stepping, (args.before_label, args.after_label), inputs, tables)

    rows = [row for _, table in tables for row in table]
    worse = [row[0] for row in rows if row[4]]
    changed = [row for row in rows if row[3] not in ("none", "")]
    log(f"{len(rows)} rows, {len(changed)} changed, {len(worse)} worse")
    for label in worse:
        log(f"worse: {label}")
    log(f"wrote {shown(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
