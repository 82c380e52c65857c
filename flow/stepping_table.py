#!/usr/bin/env python3
# Table of the steppings side by side

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STEPPINGS = ("A0", "B0")
SIGNOFF_NAMES = {"A0": "tpcc", "B0": "tpcc_b0", "A1": "tpcc_a1"}
# A1 is laid out on A0's floorplan and keeps A0's global route
FLOORPLAN_OF = {"A0": "A0", "B0": "B0", "A1": "A0"}
# What A1's sign-off must find unchanged against A0 for A0's pin rows to hold
A1_PINS_KEPT = ("pins", "pin_order", "outline")
WHOLE_VERDICTS = ("PASS", "OPEN", "FAIL")
MODES = ("func", "shift")
CORNERS = (("ss", "ss_100C_1v60", "slow"), ("ff", "ff_n40C_1v95", "fast"))
CLOCKS = ("clk", "ring_clk")
SIDES = ("north", "south", "west", "east")
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
FROZEN_FIGURES = (
    ("cells_added", "Cells added"),
    ("cells_removed", "Cells removed"),
    ("cells_resized", "Cells resized"),
    ("cells_moved", "Cells moved"),
    ("nets_rerouted", "Nets routed again"),
)
# Outline figures of sign-off that must agree with the floorplan, in um
OUTLINE_TOLERANCE = 0.01

CLOCK_HEAD = re.compile(r"^clock tree of (\S+), mode (\S+), corner (\S+), (.+)$")
CLOCK_LINE = re.compile(r"^(\w+): (\d+) sinks, insertion delay min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+), "
                        r"skew (-?[\d.]+)$")
MACRO_LINE = re.compile(r"^  macro +(-?[\d.]+) (u_win\.g_bank\[(\d+)\]\.u_sram\.u_macro/(clk[01]))$")
READ_HEAD = "read registers (loads of dout1) against the bank's clk1 (ns)"
READ_COLUMNS = ["bank", "clk1", "regs", "min", "max", "ahead"]
READ_LINE = re.compile(r"^  (\d+) +(-?[\d.]+) +(\d+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+)$")
PIN_ROW = re.compile(r"^(\w+) +(\d+) +(\d+)$")
PIN_VERDICT = re.compile(r"^(PASS|FAIL) (.*)$")
ROUTE_ROW = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)$")


class InputError(Exception):
    pass


def log(text):
    print(f"stepping_table: {text}", flush=True)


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


# Sign-off reports

def read_report(path, stepping):
    text = read_text(path, f"{stepping} sign-off report")
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"{stepping} sign-off report {shown(path)}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("checks"), dict):
        raise InputError(f"{stepping} sign-off report {shown(path)}: no figures or checks")
    if report.get("name") != SIGNOFF_NAMES[stepping]:
        raise InputError(f"{stepping} sign-off report {shown(path)} is of {report.get('name')}, "
                         f"not {SIGNOFF_NAMES[stepping]}")
    # A run with --only or --early leaves checks out, so its figures are not the whole layout's
    if report.get("verdict") not in WHOLE_VERDICTS or report.get("not_run"):
        raise InputError(f"{stepping} sign-off report {shown(path)} is not of a whole run "
                         f"(verdict {report.get('verdict')}, {len(report.get('not_run') or [])} checks not run)")
    return report


def figure(report, name, stepping):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{stepping} sign-off report has no figure {name}")
    return value


def failed_checks(report):
    return sorted(f"{name} {check.get('status')}" for name, check in report["checks"].items()
                  if check.get("status") not in ("pass", "n/a"))


def frozen_items(report, stepping):
    check = report["checks"].get("frozen")
    if not isinstance(check, dict) or check.get("status") in (None, "n/a"):
        raise InputError(f"{stepping} sign-off report has no frozen check that ran")
    items = check.get("items") or []
    if not items:
        raise InputError(f"{stepping} sign-off report's frozen check has no items")
    return {item.get("name"): item for item in items}


def frozen_text(items, names=None):
    return "; ".join(f"{name} {item.get('status')} ({item.get('text')})" for name, item in items.items()
                     if names is None or name in names)


# Clock reports

def read_clocks(path, stepping, corner):
    lines = read_text(path, f"{stepping} clock report").splitlines()
    where = f"{stepping} clock report {shown(path)}"
    if not lines:
        raise InputError(f"{where}: empty")
    head = CLOCK_HEAD.match(lines[0])
    if not head:
        raise InputError(f"{where}: no 'clock tree of' title line")
    if head.group(2) != "func" or head.group(3) != corner:
        raise InputError(f"{where}: mode {head.group(2)}, corner {head.group(3)}; expected func at {corner}")
    if not head.group(4).startswith("extracted "):
        raise InputError(f"{where}: wires from {head.group(4)}, not extracted parasitics")
    result = {"wires": head.group(4).split(" ", 1)[1], "clocks": {}, "macro": {}, "read": {}}

    unreached = [line for line in lines if line.startswith("unreached ") or line.endswith(": no sinks found")]
    if unreached:
        raise InputError(f"{where}: {len(unreached)} sinks without a clock arrival, first: {unreached[0]}")

    # Each clock's summary and the SRAM clock pins
    for line in lines:
        match = CLOCK_LINE.match(line)
        if match:
            name = match.group(1)
            if name in result["clocks"]:
                raise InputError(f"{where}: {name} is given twice")
            sinks, low, mean, high, skew = match.groups()[1:]
            result["clocks"][name] = {"sinks": int(sinks), "min": float(low), "mean": float(mean),
                                      "max": float(high), "skew": float(skew)}
            continue
        match = MACRO_LINE.match(line)
        if match:
            arrival, pin, bank, port = match.groups()
            if pin in result["macro"]:
                raise InputError(f"{where}: {pin} is given twice")
            result["macro"][pin] = {"bank": int(bank), "port": port, "arrival": float(arrival)}
        elif line.lstrip().startswith("macro"):
            raise InputError(f"{where}: unparsed SRAM clock line: {line.strip()}")
    for name in CLOCKS:
        if name not in result["clocks"]:
            raise InputError(f"{where}: no summary line of {name}")
    for port in ("clk0", "clk1"):
        banks = sorted(pin["bank"] for pin in result["macro"].values() if pin["port"] == port)
        if banks != list(range(8)):
            raise InputError(f"{where}: {port} of banks {banks}, expected banks 0 to 7")

    # Read registers against each bank's clk1
    if READ_HEAD not in lines:
        raise InputError(f"{where}: no table of read registers against the bank's clk1")
    start = lines.index(READ_HEAD) + 1
    if start >= len(lines) or lines[start].split() != READ_COLUMNS:
        raise InputError(f"{where}: the read register table has no column line")
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = READ_LINE.match(line)
        if not match:
            raise InputError(f"{where}: unparsed read register line: {line.strip()}")
        bank, clk1, registers, low, high, ahead = match.groups()
        bank = int(bank)
        if bank in result["read"]:
            raise InputError(f"{where}: read registers of bank {bank} are given twice")
        clk1_pin = f"u_win.g_bank[{bank}].u_sram.u_macro/clk1"
        if abs(result["macro"][clk1_pin]["arrival"] - float(clk1)) > 0.0015:
            raise InputError(f"{where}: bank {bank} clk1 at {clk1} in the read table, "
                             f"{result['macro'][clk1_pin]['arrival']} above")
        result["read"][bank] = {"registers": int(registers), "min": float(low), "max": float(high),
                                "ahead": float(ahead)}
    if sorted(result["read"]) != list(range(8)):
        raise InputError(f"{where}: read registers of banks {sorted(result['read'])}, expected banks 0 to 7")
    return result


# Pin comparison

def read_pins(path):
    lines = [line for line in read_text(path, "pin comparison").splitlines() if line.strip()]
    where = f"pin comparison {shown(path)}"
    if not lines or lines[0].split() != ["side", "pins", "misses"]:
        raise InputError(f"{where}: no 'side pins misses' header")
    rows = {}
    misses = []
    verdict = None
    for line in lines[1:]:
        match = PIN_ROW.match(line)
        if match and verdict is None and not misses:
            side, pins, missed = match.groups()
            if side in rows:
                raise InputError(f"{where}: side {side} is given twice")
            rows[side] = {"pins": int(pins), "misses": int(missed)}
        elif line.startswith("MISS "):
            misses.append(line[5:])
        elif PIN_VERDICT.match(line) and verdict is None:
            verdict = PIN_VERDICT.match(line).groups()
        else:
            raise InputError(f"{where}: unparsed line: {line.strip()}")
    for side in SIDES + ("total",):
        if side not in rows:
            raise InputError(f"{where}: no row for {side}")
    if verdict is None:
        raise InputError(f"{where}: no PASS or FAIL line")
    sides = {side: row for side, row in rows.items() if side != "total"}
    for key in ("pins", "misses"):
        if sum(row[key] for row in sides.values()) != rows["total"][key]:
            raise InputError(f"{where}: the sides' {key} do not add up to the total")
    # A B0 that breaks the pin rule gets no table: the note states the rule as kept
    missed = sum(row["misses"] for row in sides.values())
    if missed or misses or verdict[0] != "PASS":
        shown_misses = "; ".join(misses[:5]) + (f" and {len(misses) - 5} more" if len(misses) > 5 else "")
        raise InputError(f"{where}: B0 breaks the pin rule, {missed} pins missed, verdict {verdict[0]} "
                         f"{verdict[1]}" + (f": {shown_misses}" if misses else ""))
    supply = re.search(r"(\d+) supply pins by name only", verdict[1])
    if not supply:
        raise InputError(f"{where}: the verdict does not give the supply pins compared by name")
    return {"sides": sides, "total": rows["total"]["pins"], "supply": int(supply.group(1))}


# Floorplans

def box_of(value, where):
    if not (isinstance(value, list) and len(value) == 4 and all(isinstance(x, (int, float)) for x in value)):
        raise InputError(f"{where}: not a box of four numbers")
    return [float(x) for x in value]


def read_floorplan(path, stepping):
    where = f"{stepping} floorplan {shown(path)}"
    owner = FLOORPLAN_OF[stepping]
    try:
        plan = json.loads(read_text(path, f"{stepping} floorplan"))
    except json.JSONDecodeError as error:
        raise InputError(f"{where}: {error}")
    if not isinstance(plan, dict):
        raise InputError(f"{where}: not an object")
    if plan.get("stepping") != owner:
        raise InputError(f"{where}: of stepping {plan.get('stepping')}, expected {owner}")
    if plan.get("failures"):
        raise InputError(f"{where}: the floorplan has failures: {plan['failures'][0]}")
    for key in ("utilization", "strip_um", "macro_size_um", "channels_x_um", "channels_y_um", "south_band_um"):
        if key not in plan:
            raise InputError(f"{where}: no {key}")
    result = {"die": box_of(plan.get("die"), f"{where}: die"), "core": box_of(plan.get("core"), f"{where}: core"),
              "utilization": plan["utilization"], "strip_um": plan["strip_um"],
              "macro_size": plan["macro_size_um"], "channels_x": plan["channels_x_um"],
              "channels_y": plan["channels_y_um"], "south_band": plan["south_band_um"]}
    macros = plan.get("macros")
    if not isinstance(macros, list) or not macros:
        raise InputError(f"{where}: no macros")
    result["macros"] = {}
    for macro in macros:
        if not isinstance(macro, dict) or not all(key in macro for key in ("bank", "x", "y", "orient")):
            raise InputError(f"{where}: a macro without bank, x, y and orient")
        result["macros"][macro["bank"]] = (float(macro["x"]), float(macro["y"]), macro["orient"])
    regions = plan.get("regions")
    if not isinstance(regions, dict) or not regions:
        raise InputError(f"{where}: no regions")
    result["regions"] = {name: [box_of(box, f"{where}: region {name}") for box in boxes]
                         for name, boxes in regions.items()}
    for name, boxes in result["regions"].items():
        if not boxes:
            raise InputError(f"{where}: region {name} has no box")
    return result


# Global route

def read_route_overflow(path, stepping):
    lines = read_text(path, f"{stepping} router log of the saved global route").splitlines()
    where = f"{stepping} router log of the saved global route {shown(path)}"
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise InputError(f"{where}: no final congestion report")
    for line in lines[starts[-1] + 1:]:
        match = ROUTE_ROW.match(line.strip())
        if match:
            return int(match.group(6))
    raise InputError(f"{where}: the last final congestion report has no Total line")


# Formatting

def grouped(value, places):
    return f"{value:,.{places}f}"


def signed(value, places=3):
    return f"{value:+.{places}f}"


def box_text(box):
    return f"({grouped(box[0], 2)}, {grouped(box[1], 2)}) to ({grouped(box[2], 2)}, {grouped(box[3], 2)})"


def and_list(values):
    texts = [f"{value:.2f}" for value in values]
    return texts[0] if len(texts) == 1 else ", ".join(texts[:-1]) + " and " + texts[-1]


def named_runs(runs):
    named = [f"{run} ({stepping})" for stepping, run in runs.items()]
    return named[0] if len(named) == 1 else f"{', '.join(named[:-1])} and {named[-1]}"


def runs_text(runs, source):
    if len(set(runs.values())) == 1:
        return f"{source}, run {next(iter(runs.values()))}"
    return f"{source}, runs {named_runs(runs)}"


def base_runs(runs):
    return {stepping: runs[stepping] for stepping in STEPPINGS}


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise InputError(f"table '{title}': row {row[0]!r} has {len(row)} cells, not {len(header)}")
        for index, cell in enumerate(row):
            if not isinstance(cell, str) or not cell.strip():
                raise InputError(f"table '{title}': empty cell in row {row[0]!r}, column {header[index]!r}")
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


# Rows of the tables

def outline_rows(reports, plans, runs):
    rows = []
    source = runs_text(runs, "sign-off ``placement``")
    for stepping in runs:
        for part in ("die", "core"):
            box = plans[stepping][part]
            for axis, size in (("width", box[2] - box[0]), ("height", box[3] - box[1])):
                measured = figure(reports[stepping], f"{part}_{axis}_um", stepping)
                if abs(measured - size) > OUTLINE_TOLERANCE:
                    raise InputError(f"{stepping}: sign-off's {part} {axis} {measured} um is not the floorplan's "
                                     f"{size:.2f} um")
    for part in ("die", "core"):
        cells = []
        for stepping in runs:
            report = reports[stepping]
            width = figure(report, f"{part}_width_um", stepping)
            height = figure(report, f"{part}_height_um", stepping)
            area = figure(report, f"{part}_area_um2", stepping)
            cells.append(f"{grouped(width, 2)} x {grouped(height, 2)} um ({area / 1e6:.3f} mm2)")
        rows.append([part.capitalize(), *cells, source])
    rows.append(["Die aspect (width over height)",
                 *[f"{figure(reports[s], 'die_aspect', s):.4f}" for s in runs], source])

    # The strip, from the outlines and the floorplan
    strip = plans["A0"]["die"][2] - plans["B0"]["die"][2]
    if abs(strip - plans["B0"]["strip_um"]) > OUTLINE_TOLERANCE:
        raise InputError(f"the die widths differ by {strip:.2f} um, B0's floorplan takes a strip of "
                         f"{plans['B0']['strip_um']} um")
    if plans["A0"]["die"][:2] + plans["A0"]["die"][3:] != plans["B0"]["die"][:2] + plans["B0"]["die"][3:]:
        raise InputError("B0's die is not A0's narrowed at the east edge")
    strips = {"A0": "none", "B0": f"{grouped(strip, 2)} um", "A1": "none"}
    rows.append(["Strip taken from the east edge", *[strips[s] for s in runs], runs_text(runs, "floorplans")])

    gaps = []
    for stepping in runs:
        plan = plans[stepping]
        east = max(x for x, _, _ in plan["macros"].values()) + plan["macro_size"][0]
        gaps.append(f"{grouped(plan['core'][2] - east, 2)} um")
    rows.append(["East gap beside the third column", *gaps, runs_text(runs, "floorplans")])
    rows.append(["Channels between SRAMs",
                 *[f"{and_list(plans[s]['channels_x'])} um between columns, {and_list(plans[s]['channels_y'])} um "
                   "between rows" for s in runs], runs_text(runs, "floorplans")])
    rows.append(["Planned utilization (cells with scan over the free area)",
                 *[f"{plans[s]['utilization'] * 100:.1f}%" for s in runs], runs_text(runs, "floorplans")])
    rows.append(["Utilization at sign-off (cells, taps and macros over the core)",
                 *[f"{figure(reports[s], 'utilisation_pct', s):.1f}%" for s in runs], source])
    rows.append(["Placed cells (no fill, decap or tap)",
                 *[grouped(figure(reports[s], "placed_cells", s), 0) for s in runs], source])
    rows.append(["Cell area",
                 *[f"{figure(reports[s], 'cell_area_um2', s) / 1e6:.3f} mm2" for s in runs], source])
    return rows


def pin_rows(pins, reports, plans, runs):
    rows = []
    source = runs_text(base_runs(runs), "pin comparison")
    a1 = "A1" in runs
    if a1:
        # An A1 that changes a pin gets no table: the note gives A0's pin tables for it
        items = frozen_items(reports["A1"], "A1")
        for name in A1_PINS_KEPT:
            item = items.get(name)
            if item is None or item.get("status") != "pass":
                found = f"{item.get('status')} ({item.get('text')})" if item else "not checked"
                raise InputError(f"A1 breaks the pin rule: its frozen check's {name} item is {found}")
        source += "; " + runs_text({"A1": runs["A1"]}, "sign-off ``frozen``")
    strip = plans["B0"]["strip_um"]
    for side in SIDES:
        row = pins["sides"][side]
        if side == "east":
            b0 = f"{row['pins']}, each moved west by {strip:.2f} um in A0's order, {row['misses']} misses"
        else:
            b0 = f"{row['pins']}, each at A0's place and layer, {row['misses']} misses"
        cells = [str(row["pins"]), b0] + ([f"{row['pins']}, A0's shapes and order"] if a1 else [])
        rows.append([f"{side.capitalize()} pins", *cells, source])
    cells = [str(pins["supply"]), f"{pins['supply']}, 0 misses"] + ([f"{pins['supply']}, A0's shapes"] if a1 else [])
    rows.append(["Supply pins, compared by name and use", *cells, source])
    return rows


def macro_rows(reports, plans, runs):
    a0, b0 = plans["A0"]["macros"], plans["B0"]["macros"]
    changed = [bank for bank in sorted(set(a0) | set(b0)) if a0.get(bank) != b0.get(bank)]
    if changed:
        details = []
        for bank in changed:
            before = a0.get(bank)
            after = b0.get(bank)
            details.append(f"bank {bank} at " + (f"({after[0]:.2f}, {after[1]:.2f}) {after[2]}" if after else "none")
                           + ", A0 " + (f"({before[0]:.2f}, {before[1]:.2f}) {before[2]}" if before else "none"))
        b0_text = "differs: " + "; ".join(details)
    else:
        b0_text = f"the same {len(b0)} origins and orientations"
    cells = [f"{len(a0)} SRAMs", b0_text]
    source = runs_text(base_runs(runs), "floorplans")

    # A1 has A0's floorplan, so only its frozen check shows whether an SRAM moved
    if "A1" in runs:
        items = frozen_items(reports["A1"], "A1")
        for name in ("placement", "base_layers"):
            if name not in items:
                raise InputError(f"A1 sign-off report's frozen check has no {name} item")
        if all(items[name].get("status") == "pass" for name in ("placement", "base_layers")):
            cells.append(f"the same {len(a0)} origins and orientations")
        else:
            cells.append("differs: " + frozen_text(items, ("placement", "base_layers")))
        source += "; " + runs_text({"A1": runs["A1"]}, "sign-off ``frozen``")
    rows = [["SRAM origins and orientations", *cells, source]]
    rows.append(["Macro area",
                 *[f"{figure(reports[s], 'macro_area_um2', s) / 1e6:.3f} mm2" for s in runs],
                 runs_text(runs, "sign-off ``placement``")])
    return rows


def region_rows(plans, runs):
    rows = []
    a0, b0 = plans["A0"]["regions"], plans["B0"]["regions"]
    strip = plans["B0"]["strip_um"]
    for name in sorted(set(a0) | set(b0)):
        before = a0.get(name)
        after = b0.get(name)
        if before is None or after is None:
            change = "only in " + ("B0" if before is None else "A0")
        elif before == after:
            change = "none"
        elif len(before) == len(after) and all(
                (old[0], old[1], old[3]) == (new[0], new[1], new[3])
                and abs(old[2] - new[2] - strip) < OUTLINE_TOLERANCE
                for old, new in zip(before, after) if old != new):
            change = f"east edge {strip:.2f} um further west"
        else:
            change = "moved or resized"
        rows.append([f"``{name}``", "; ".join(box_text(box) for box in before) if before else "none",
                     "; ".join(box_text(box) for box in after) if after else "none", change,
                     runs_text(base_runs(runs), "floorplans")])
    return rows


def clock_rows(reports, clocks, runs):
    rows = []
    source = runs_text(runs, "clock report")
    for label, _, corner in CORNERS:
        for name in CLOCKS:
            cells = []
            for stepping in runs:
                tree = clocks[stepping][corner]["clocks"][name]
                cells.append(f"{tree['min']:.3f} / {tree['mean']:.3f} / {tree['max']:.3f} ns, skew "
                             f"{tree['skew']:.3f} ns, {grouped(tree['sinks'], 0)} sinks")
            rows.append([f"``{name}`` insertion delay min / mean / max at {label}", *cells, source])
        for port in ("clk0", "clk1"):
            cells = []
            for stepping in runs:
                times = [pin["arrival"] for pin in clocks[stepping][corner]["macro"].values() if pin["port"] == port]
                cells.append(f"{min(times):.3f} to {max(times):.3f} ns")
            rows.append([f"SRAM ``{port}`` pins at {label}", *cells, source])
        cells = []
        for stepping in runs:
            read = clocks[stepping][corner]["read"]
            least = min(read, key=lambda bank: read[bank]["ahead"])
            most = max(read, key=lambda bank: read[bank]["ahead"])
            cells.append(f"{signed(read[least]['ahead'])} ns (bank {least}) to {signed(read[most]['ahead'])} ns "
                         f"(bank {most})")
        rows.append([f"Read registers ahead of their bank's ``clk1`` at {label}", *cells, source])

    source = runs_text(runs, "sign-off ``clocks``")
    rows.append(["Clock latency at ss (sign-off, ``clk``)",
                 *[f"{figure(reports[s], 'clock_latency_ns', s):.3f} ns" for s in runs], source])
    rows.append(["Clock skew (sign-off)", *[f"{figure(reports[s], 'clock_skew_ns', s):.3f} ns" for s in runs],
                 source])
    rows.append(["Port register skew (sign-off, worst)",
                 *[f"{figure(reports[s], 'port_skew_ns', s):.3f} ns" for s in runs], source])
    rows.append(["Clock slew at tt (sign-off, worst)",
                 *[f"{figure(reports[s], 'clock_slew_ps', s):.1f} ps" for s in runs], source])
    return rows


def frozen_rows(reports, runs):
    changed = [stepping for stepping in runs if stepping != "A0"]
    source = runs_text(runs, "sign-off ``frozen``")
    items = {stepping: frozen_items(reports[stepping], stepping) for stepping in changed}
    rows = [["Frozen against A0's final layout", "start layout", *[frozen_text(items[s]) for s in changed], source]]
    for name, label in FROZEN_FIGURES:
        rows.append([label, "start layout", *[grouped(figure(reports[s], name, s), 0) for s in changed], source])
    return rows


def timing_rows(reports, runs):
    rows = []
    source = runs_text(runs, "sign-off ``slack``")
    for check in ("setup", "hold"):
        for mode in MODES:
            for label, corner, _ in CORNERS:
                name = f"{check}_slack_{mode}_{corner}_ns"
                rows.append([f"{check.capitalize()} slack, ``{mode}`` at {label}",
                             *[f"{signed(figure(reports[s], name, s))} ns" for s in runs], source])
    return rows


def layout_rows(reports, overflow, runs):
    rows = []
    rows.append(["Power on the workload", *[f"{figure(reports[s], 'power_mw', s):.2f} mW" for s in runs],
                 runs_text(runs, "sign-off ``power``")])
    rows.append(["Clock power", *[f"{figure(reports[s], 'clock_power_mw', s):.2f} mW" for s in runs],
                 runs_text(runs, "sign-off ``power``")])
    rows.append(["Static IR drop, worst", *[f"{figure(reports[s], 'ir_drop_pct', s):.3f}% "
                                             f"({figure(reports[s], 'ir_drop_mv', s):.2f} mV)" for s in runs],
                 runs_text(runs, "sign-off ``ir``")])
    source = runs_text(runs, "sign-off ``routing``")
    rows.append(["Wire length", *[f"{figure(reports[s], 'wire_length_um', s) / 1e6:.3f} m" for s in runs],
                 source])
    for layer in LAYERS:
        name = f"wire_length_{layer}_um"
        present = [name in reports[s]["figures"] for s in runs]
        if not any(present):
            continue
        rows.append([f"Wire length on {layer}",
                     *[f"{figure(reports[s], name, s) / 1e6:.3f} m" for s in runs], source])
    rows.append(["Vias", *[grouped(figure(reports[s], "vias", s), 0) for s in runs], source])
    rows.append(["Router violations", *[grouped(figure(reports[s], "router_violations", s), 0) for s in runs],
                 source])
    cells = [grouped(overflow[s], 0) for s in STEPPINGS]
    if "A1" in runs:
        cells.append("A0's (only the changed nets are routed again)")
    rows.append(["Global route overflow where detailed routing starts (tracks)", *cells,
                 runs_text(base_runs(runs), "``make congestion``")])
    rows.append(["DRC violations", *[grouped(figure(reports[s], "drc_violations", s), 0) for s in runs],
                 runs_text(runs, "sign-off ``drc``")])
    verdicts = []
    for stepping in runs:
        report = reports[stepping]
        failed = failed_checks(report)
        verdicts.append(report["verdict"] + (f" ({', '.join(failed)})" if failed else ""))
    rows.append(["Sign-off verdict", *verdicts, runs_text(runs, "sign-off")])
    return rows


# Output

def write_rst(out, inputs, runs, tables, clocks):
    lines = [f".. Generated by flow/stepping_table.py; do not edit. Runs {named_runs(runs)}.", ".. Inputs:"]
    lines += [f"..   {name}: {path}" for name, path in inputs]
    lines += ["", f"Generated by ``flow/stepping_table.py`` from the sign-off runs {named_runs(runs)}, their "
              "floorplans, clock reports and global routes, and the pin comparison."]
    if "A1" in runs:
        lines += ["A1 is laid out on A0's floorplan and keeps A0's wiring outside the changed nets, so its "
                  "floorplan rows are A0's, and its pins and SRAM places come from its sign-off ``frozen`` check "
                  "against A0. The unit regions compare A0 and B0 only."]
    lines.append("")
    for title, header, rows, widths in tables:
        lines += list_table(title, header, rows, widths)
    rows = [[f"``clocks_{kind}.txt`` at {label}", *[f"``{shown(clocks[stepping][kind]['wires'])}``" for stepping in runs]]
            for label, _, kind in CORNERS]
    lines += list_table("Extracted parasitics of the clock reports, mode func", ["Report", *runs], rows)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_name(out.name + ".tmp")
    temporary.write_text("\n".join(lines))
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Write the table of steppings A0, B0 and, given its run, A1 "
                                                 "as reStructuredText.")
    parser.add_argument("--run-a0", required=True, help="run label of A0's figures")
    parser.add_argument("--run-b0", required=True, help="run label of B0's figures")
    parser.add_argument("--run-a1", help="run label of A1's figures; without it the table has no A1 column")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder with the usual layout")
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "steppings_table.rst")
    for stepping in ("a0", "b0", "a1"):
        parser.add_argument(f"--report-{stepping}", type=Path, help="sign-off report.json")
        parser.add_argument(f"--clocks-{stepping}", type=Path, help="folder of clocks_slow.txt and clocks_fast.txt")
        parser.add_argument(f"--floorplan-{stepping}", type=Path,
                            help="floorplan.json" + (" (A0's by default)" if stepping == "a1" else ""))
        if stepping != "a1":
            parser.add_argument(f"--grt-{stepping}", type=Path,
                                help="router log of make congestion on the saved global route")
    parser.add_argument("--pins", type=Path, help="pin comparison report")
    args = parser.parse_args()

    runs = {"A0": args.run_a0, "B0": args.run_b0}
    if args.run_a1:
        runs["A1"] = args.run_a1
    build = args.build
    paths = {}
    for stepping in runs:
        low = stepping.lower()
        owner = FLOORPLAN_OF[stepping]
        clocks = getattr(args, f"clocks_{low}") or build / "flow" / "checks" / stepping
        paths[stepping] = {
            "report": getattr(args, f"report_{low}") or build / "signoff" / SIGNOFF_NAMES[stepping] / "report.json",
            "slow": clocks / "clocks_slow.txt",
            "fast": clocks / "clocks_fast.txt",
            "floorplan": getattr(args, f"floorplan_{low}")
            or (paths[owner]["floorplan"] if owner != stepping else
                build / "flow" / "floorplan" / stepping / "floorplan.json"),
        }
        if stepping in STEPPINGS:
            paths[stepping]["grt"] = getattr(args, f"grt_{low}") or build / "congestion" / stepping / "global" \
                / "router.log"
    pins_path = args.pins or build / "compare_pins.txt"
    kinds = {"report": "sign-off report", "slow": "clock report at ss", "fast": "clock report at ff",
             "floorplan": "floorplan", "grt": "router log of the saved global route"}
    inputs = [(f"{stepping} {kinds[kind]}", shown(path)) for stepping in runs
              for kind, path in paths[stepping].items()]
    inputs.append(("pin comparison", shown(pins_path)))

    # Read every input and keep each failure
    errors = []
    reports, clocks, plans, overflow = {}, {}, {}, {}
    for stepping in runs:
        for kind, reader in (("report", lambda path: read_report(path, stepping)),
                             ("floorplan", lambda path: read_floorplan(path, stepping)),
                             ("grt", lambda path: read_route_overflow(path, stepping))):
            if kind not in paths[stepping]:
                continue
            log(f"reading {stepping} {kind} {shown(paths[stepping][kind])}")
            try:
                value = reader(paths[stepping][kind])
            except InputError as error:
                errors.append(str(error))
                continue
            {"report": reports, "floorplan": plans, "grt": overflow}[kind][stepping] = value
        clocks[stepping] = {}
        for corner in ("slow", "fast"):
            log(f"reading {stepping} clock report {shown(paths[stepping][corner])}")
            try:
                clocks[stepping][corner] = read_clocks(paths[stepping][corner], stepping, corner)
            except InputError as error:
                errors.append(str(error))
    log(f"reading pin comparison {shown(pins_path)}")
    try:
        pins = read_pins(pins_path)
    except InputError as error:
        errors.append(str(error))
    if errors:
        for error in errors:
            log(f"FAIL {error}")
        log(f"FAIL {len(errors)} inputs missing or unread; {shown(args.out)} is not written")
        return 1

    # Build the tables; a missing figure stops the script
    try:
        header = ["Figure", *runs, "From"]
        widths = [30, 25, 25, 20] if len(runs) == 2 else [28, 18, 18, 18, 18]
        changes = "Changes of B0 and A1 against their start" if "A1" in runs else "Changes of B0 against its start"
        tables = [
            ("Outline and utilization", header, outline_rows(reports, plans, runs), widths),
            ("Pins", header, pin_rows(pins, reports, plans, runs), widths),
            ("Macro placement", header, macro_rows(reports, plans, runs), widths),
            ("Unit regions (um), which guide global placement only", ["Region", "A0", "B0", "Change", "From"],
             region_rows(plans, runs), [14, 26, 26, 14, 20]),
            ("Clock trees", header, clock_rows(reports, clocks, runs), widths),
            (changes, header, frozen_rows(reports, runs), widths),
            ("Timing", header, timing_rows(reports, runs), widths),
            ("Power, wires and checks", header, layout_rows(reports, overflow, runs), widths),
        ]
        write_rst(args.out, inputs, runs, tables, clocks)
    except InputError as error:
        log(f"FAIL {error}; {shown(args.out)} is not written")
        return 1
    log(f"wrote {shown(args.out)}: {sum(len(table[2]) for table in tables)} rows in {len(tables)} tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
