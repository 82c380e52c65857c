#!/usr/bin/env python3
# Figures of a sign-off run for the integration notes

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STEPPINGS = ("A0", "B0", "A1")
SIGNOFF_NAMES = {"A0": "tpcc", "B0": "tpcc_b0", "A1": "tpcc_a1"}
VIEW_NAMES = {"A0": "tpcc_a0", "B0": "tpcc_b0", "A1": "tpcc_a1"}
WHOLE_VERDICTS = ("PASS", "OPEN", "FAIL")
MODES = ("func", "shift")
CORNERS = (("slow", "ss_100C_1v60"), ("typical", "tt_025C_1v80"), ("fast", "ff_n40C_1v95"))
SRAM_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
CLOCKS = ("clk", "ring_clk")
SIDES = ("north", "south", "west", "east")
# What A1's sign-off must find unchanged against A0 for A0's pins to hold
A1_KEPT = ("pins", "pin_order", "outline")

# Clock reports (flow/clock_report.tcl)
CLOCK_HEAD = re.compile(r"^clock tree of (\S+), mode (\S+), corner (\S+), (.+)$")
CLOCK_LINE = re.compile(r"^(\w+): (\d+) sinks, insertion delay min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+), "
                        r"skew (-?[\d.]+)$")
MACRO_LINE = re.compile(r"^  macro +(-?[\d.]+) u_win\.g_bank\[(\d+)\]\.u_sram\.u_macro/(clk[01])$")
READ_HEAD = "read registers (loads of dout1) against the bank's clk1 (ns)"
READ_COLUMNS = ["bank", "clk1", "regs", "min", "max", "ahead"]
READ_LINE = re.compile(r"^  (\d+) +(-?[\d.]+) +(\d+) +(-?[\d.]+) +(-?[\d.]+) +(-?[\d.]+)$")

# Scan shift log (flow/scan_chains.py and its testbench)
CHAIN_LINE = re.compile(r"^scan_chains: chain (\d+): (\d+) flops on (\w+), (not inverting|inverting)$")
ON_CHAINS_LINE = re.compile(r"^scan_chains: (\d+) of (\d+) scan flops on (\d+) chains$")
SPARE_FLOPS_LINE = re.compile(r"^scan_chains: (\d+) spare flops left out of the chains$")
BITS_LINE = re.compile(r"^scan: chain (\d+): (\d+) bits checked, (\d+) wrong$")
SHIFT_VERDICT = re.compile(r"^SCAN (?:SHIFT|TRACE) (PASS|FAIL)$")

# Floorplan check, four-state check and view check in the stepping's log
FLOORPLAN_START = re.compile(r"^check_floorplan: (\S+\.def)$")
FLOORPLAN_VERDICT = re.compile(r"^check_floorplan: (PASS|FAIL) \((\d+) findings\)$")
PORT_CELLS_LINE = re.compile(r"^check_floorplan: (\d+) port cells found by their wiring, the farthest "
                             r"([\d.]+) um from its pin \((\S+)\)$")
SPARES_LINE = re.compile(r"^check_floorplan: (\d+) spare clusters, (\d+) spare logic cells and (\d+) tie cells, "
                         r"([\d.]+)% of (\d+) logic cells$")
SPARE_REACH_LINE = re.compile(r"^check_floorplan: the farthest logic cell from a spare cluster is (\S+), "
                              r"([\d.]+) um$")
USED_SPARES_LINE = re.compile(r"^check_floorplan: (\d+) spares used by the change, no longer counted as spares$")
# Each line of the final layout's check that the tables use, known by a marker
FLOORPLAN_LINES = (("ports", " port cells found", PORT_CELLS_LINE), ("spares", " spare clusters, ", SPARES_LINE),
                   ("reach", "farthest logic cell", SPARE_REACH_LINE),
                   ("used", " spares used by the change", USED_SPARES_LINE),
                   ("verdict", "findings)", FLOORPLAN_VERDICT))
FOUR_STATE_LINE = re.compile(r"^four-state: (PASS in both reset orders|FAIL in .+)$")
VIEWS_COUNT_LINE = re.compile(r"^check_views: (\S+): (\d+) passed, (\d+) failed$")
VIEWS_VERDICT_LINE = re.compile(r"^CHECK VIEWS (PASS|FAIL) (\S+?)(?::.*)?$")

# Item texts of sign-off's checks
DROP_ITEM = re.compile(r"^(-?[\d.]+) % \(at most ([\d.]+)\), (-?[\d.]+) mV at (\S+) ")
POWER_ITEM = re.compile(r" on the run test=(\S+), mode (\S+), corner (\S+)$")
PORT_SKEW_ITEM = re.compile(r"^(-?[\d.]+) ns \(at most ([\d.]+)\), (\S+) at (-?[\d.]+), mean (-?[\d.]+); "
                            r"(\d+) of (\d+) port registers over$")
SLACK_ITEM = re.compile(r"^(-?[\d.]+) ns \(at least (-?[\d.]+)\), (\S+) to (\S+?)(?:;.*)?$")
SUPPLY_OF_CORNER = re.compile(r"_(\d)v(\d\d)$")

# Pin comparison (flow/compare_pins.py)
PIN_ROW = re.compile(r"^(\w+) +(\d+) +(\d+)$")
PIN_VERDICT = re.compile(r"^(PASS|FAIL) (.*)$")
PIN_SUPPLY = re.compile(r"(\d+) supply pins by name only")

# SRAM slacks (flow/sram_slacks.tcl)
SRAM_HEAD = re.compile(r"^# mode (\S+), parasitics (\S+)$")
SRAM_COLUMNS = ["group", "check", "slack_ns", "startpoint", "endpoint"]


class InputError(Exception):
    pass


def log(text):
    print(f"integration_figures: {text}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{what}: {error}")


# Sign-off report

def read_report(path, stepping):
    where = f"{stepping} sign-off report {path}"
    try:
        report = json.loads(read_text(path, where))
    except json.JSONDecodeError as error:
        raise InputError(f"{where}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("checks"), dict):
        raise InputError(f"{where}: no figures or checks")
    if report.get("name") != SIGNOFF_NAMES[stepping]:
        raise InputError(f"{where} is of {report.get('name')}, not {SIGNOFF_NAMES[stepping]}")
    # A run with --only or --early leaves checks out, so its figures are not the whole layout's
    if report.get("verdict") not in WHOLE_VERDICTS or report.get("not_run"):
        raise InputError(f"{where} is not of a whole run (verdict {report.get('verdict')}, "
                         f"{len(report.get('not_run') or [])} checks not run)")
    report["where"] = where
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise InputError(f"{report['where']}: no figure {name}")
    return value


def check_of(report, name):
    check = report["checks"].get(name)
    if not isinstance(check, dict) or check.get("status") in (None, "n/a"):
        raise InputError(f"{report['where']}: no {name} check that ran")
    return check


def item_of(report, check_name, item_name):
    for item in check_of(report, check_name).get("items") or []:
        if item.get("name") == item_name:
            if not isinstance(item.get("text"), str) or item.get("status") not in ("pass", "fail"):
                raise InputError(f"{report['where']}: {check_name} item {item_name} has no status or text")
            return item
    raise InputError(f"{report['where']}: {check_name} check has no item {item_name}")


def parse_item(report, check_name, item_name, pattern, search=False):
    item = item_of(report, check_name, item_name)
    match = (pattern.search if search else pattern.match)(item["text"])
    if not match:
        raise InputError(f"{report['where']}: cannot read {check_name} item {item_name}: {item['text']}")
    return match


def failed_checks(report):
    return sorted(f"{name} {check.get('status')}" for name, check in report["checks"].items()
                  if isinstance(check, dict) and check.get("status") not in ("pass", "n/a"))


# Clock reports

def read_clocks(path, stepping, kind, corner):
    where = f"{stepping} clock report {path}"
    lines = read_text(path, where).splitlines()
    if not lines:
        raise InputError(f"{where}: empty")
    head = CLOCK_HEAD.match(lines[0])
    if not head:
        raise InputError(f"{where}: no 'clock tree of' title line")
    if head.group(2) != "func" or head.group(3) != kind:
        raise InputError(f"{where}: mode {head.group(2)}, corner {head.group(3)}; expected func at {kind}")
    wires = head.group(4)
    # The clocks must be timed on this run's own sign-off parasitics
    wanted = f"/signoff/{SIGNOFF_NAMES[stepping]}/parasitics/{corner}.spef"
    if not wires.startswith("extracted ") or not wires.endswith(wanted):
        raise InputError(f"{where}: wires from {wires}, not from ...{wanted}")
    result = {"clocks": {}, "macro": {}, "read": {}}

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
        elif " sinks, " in line and not line.startswith(" "):
            raise InputError(f"{where}: cannot read the clock line: {line}")
        elif line.lstrip().startswith("macro"):
            match = MACRO_LINE.match(line)
            if not match:
                raise InputError(f"{where}: cannot read the SRAM clock line: {line.strip()}")
            arrival, bank, port = match.groups()
            key = (int(bank), port)
            if key in result["macro"]:
                raise InputError(f"{where}: bank {bank} {port} is given twice")
            result["macro"][key] = float(arrival)
    for name in CLOCKS:
        if name not in result["clocks"]:
            raise InputError(f"{where}: no summary line of {name}")
    if sorted(result["macro"]) != [(bank, port) for bank in range(8) for port in ("clk0", "clk1")]:
        raise InputError(f"{where}: SRAM clock pins of {len(result['macro'])} bank ports, expected clk0 and clk1 "
                         "of banks 0 to 7")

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
            raise InputError(f"{where}: cannot read the read register line: {line.strip()}")
        bank = int(match.group(1))
        if bank in result["read"]:
            raise InputError(f"{where}: read registers of bank {bank} are given twice")
        result["read"][bank] = {"registers": int(match.group(3)), "ahead": float(match.group(6))}
    if sorted(result["read"]) != list(range(8)):
        raise InputError(f"{where}: read registers of banks {sorted(result['read'])}, expected banks 0 to 7")
    return result


# Scan shift log

def read_scan(path, stepping):
    where = f"{stepping} scan shift log {path}"
    chains, bits = {}, {}
    on_chains = spare_flops = verdict = None
    for line in read_text(path, where).splitlines():
        line = line.rstrip()
        if line.startswith("scan_chains: chain "):
            match = CHAIN_LINE.match(line)
            if not match:
                raise InputError(f"{where}: cannot read the chain line: {line}")
            index, flops, clock, inversion = match.groups()
            chains[int(index)] = {"flops": int(flops), "clock": clock, "inverting": inversion == "inverting"}
        elif " scan flops on " in line and line.startswith("scan_chains: "):
            match = ON_CHAINS_LINE.match(line)
            if not match:
                raise InputError(f"{where}: cannot read the scan flop line: {line}")
            on_chains = [int(value) for value in match.groups()]
        elif "spare flops left out" in line and line.startswith("scan_chains: "):
            match = SPARE_FLOPS_LINE.match(line)
            if not match:
                raise InputError(f"{where}: cannot read the spare flop line: {line}")
            spare_flops = int(match.group(1))
        elif line.startswith("scan: chain ") and " bits checked" in line:
            match = BITS_LINE.match(line)
            if not match:
                raise InputError(f"{where}: cannot read the shift line: {line}")
            index, checked, wrong = (int(value) for value in match.groups())
            bits[index] = {"checked": checked, "wrong": wrong}
        elif line.startswith("SCAN "):
            match = SHIFT_VERDICT.match(line)
            if not match:
                raise InputError(f"{where}: cannot read the verdict line: {line}")
            verdict = line
    if not chains:
        raise InputError(f"{where}: no chain line")
    if on_chains is None:
        raise InputError(f"{where}: no line of the scan flops on the chains")
    if verdict is None:
        raise InputError(f"{where}: no SCAN SHIFT verdict")
    if sorted(chains) != list(range(len(chains))) or on_chains[2] != len(chains):
        raise InputError(f"{where}: chains {sorted(chains)}, the count line gives {on_chains[2]} chains")
    if sum(chain["flops"] for chain in chains.values()) != on_chains[0]:
        raise InputError(f"{where}: the chains' flops do not add up to {on_chains[0]}")
    if sorted(bits) != sorted(chains):
        raise InputError(f"{where}: shift results of chains {sorted(bits)}, traced chains {sorted(chains)}")
    return {"chains": chains, "bits": bits, "on_chains": on_chains, "spare_flops": spare_flops,
            "verdict": verdict}


# Stepping log of make signoff-stepping

def read_stepping_log(path, stepping):
    where = f"{stepping} sign-off log {path}"
    lines = [line.rstrip() for line in read_text(path, where).splitlines()]

    # The last floorplan check of the final DEF
    starts = [index for index, line in enumerate(lines)
              if FLOORPLAN_START.match(line) and line.endswith("/6_final.def")]
    if not starts:
        raise InputError(f"{where}: no floorplan check of the final DEF")
    floorplan = {}
    for line in lines[starts[-1] + 1:]:
        if not line.startswith("check_floorplan: "):
            continue
        for key, marker, pattern in FLOORPLAN_LINES:
            if marker in line:
                match = pattern.match(line)
                if not match:
                    raise InputError(f"{where}: cannot read the floorplan check line: {line}")
                floorplan[key] = match.groups()
        if "verdict" in floorplan:
            break
    for key, text in (("verdict", "verdict"), ("ports", "port cell line"), ("spares", "spare line"),
                      ("reach", "spare reach line")):
        if key not in floorplan:
            raise InputError(f"{where}: the floorplan check of the final DEF has no {text}")
    if stepping == "A1" and "used" not in floorplan:
        raise InputError(f"{where}: the floorplan check gives no spares used by the change")

    # Four-state check and view check
    four_state = [line for line in lines if line.startswith("four-state: ") and
                  ("PASS" in line or "FAIL" in line)]
    if not four_state:
        raise InputError(f"{where}: no four-state verdict")
    match = FOUR_STATE_LINE.match(four_state[-1])
    if not match:
        raise InputError(f"{where}: cannot read the four-state verdict: {four_state[-1]}")
    result = {"floorplan": floorplan, "four_state": match.group(1)}

    name = VIEW_NAMES[stepping]
    counts = [line for line in lines if line.startswith(f"check_views: {name}: ") and " passed, " in line]
    verdicts = [line for line in lines if line.startswith("CHECK VIEWS ")]
    if not counts or not verdicts:
        raise InputError(f"{where}: no view check count or verdict")
    count = VIEWS_COUNT_LINE.match(counts[-1])
    verdict = VIEWS_VERDICT_LINE.match(verdicts[-1])
    if not count:
        raise InputError(f"{where}: cannot read the view check count: {counts[-1]}")
    if not verdict or verdict.group(2) != name:
        raise InputError(f"{where}: cannot read the view check verdict of {name}: {verdicts[-1]}")
    result["views"] = {"verdict": verdict.group(1), "passed": int(count.group(2)), "failed": int(count.group(3))}
    return result


# Pin comparison of B0 against A0

def read_pins(path):
    where = f"pin comparison {path}"
    lines = [line for line in read_text(path, where).splitlines() if line.strip()]
    if not lines or lines[0].split() != ["side", "pins", "misses"]:
        raise InputError(f"{where}: no 'side pins misses' header")
    rows, misses = {}, []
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
            raise InputError(f"{where}: cannot read the line: {line.strip()}")
    for side in SIDES + ("total",):
        if side not in rows:
            raise InputError(f"{where}: no row for {side}")
    if verdict is None:
        raise InputError(f"{where}: no PASS or FAIL line")
    if sum(rows[side]["pins"] for side in SIDES) != rows["total"]["pins"] \
            or sum(rows[side]["misses"] for side in SIDES) != rows["total"]["misses"]:
        raise InputError(f"{where}: the sides do not add up to the total")
    supply = PIN_SUPPLY.search(verdict[1])
    if verdict[0] == "PASS" and not supply:
        raise InputError(f"{where}: the verdict does not give the supply pins compared by name")
    return {"rows": rows, "misses": misses, "verdict": verdict, "supply": int(supply.group(1)) if supply else None}


def read_strip(path):
    where = f"B0 floorplan {path}"
    try:
        plan = json.loads(read_text(path, where))
    except json.JSONDecodeError as error:
        raise InputError(f"{where}: {error}")
    strip = plan.get("strip_um") if isinstance(plan, dict) else None
    if isinstance(strip, bool) or not isinstance(strip, (int, float)):
        raise InputError(f"{where}: no strip_um")
    return strip


# SRAM slacks, present only after make sram-slacks

def read_sram(path, stepping, corner):
    where = f"{stepping} SRAM slacks {path}"
    lines = [line for line in read_text(path, where).splitlines() if line.strip()]
    head = SRAM_HEAD.match(lines[0]) if lines else None
    if not head:
        raise InputError(f"{where}: no '# mode' title line")
    wanted = f"/signoff/{SIGNOFF_NAMES[stepping]}/parasitics/{corner}.spef"
    if head.group(1) != "func" or not head.group(2).endswith(wanted):
        raise InputError(f"{where}: mode {head.group(1)} on {head.group(2)}, expected func on ...{wanted}")
    if len(lines) < 2 or lines[1].split("\t") != SRAM_COLUMNS:
        raise InputError(f"{where}: no column line")
    result = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in ("read", "into") or fields[1] not in ("setup", "hold"):
            raise InputError(f"{where}: cannot read the line: {line}")
        try:
            result[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            raise InputError(f"{where}: cannot read the slack: {line}")
    for key in (("read", "setup"), ("read", "hold"), ("into", "setup"), ("into", "hold")):
        if key not in result:
            raise InputError(f"{where}: no {key[0]} {key[1]} slack")
    return result


# Formatting

def grouped(value, places=0):
    return f"{value:,.{places}f}"


def signed(value, places=3):
    return f"{value:+.{places}f}"


def list_table(title, rows, note):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [["Figure", *STEPPINGS]] + rows:
        if len(row) != len(STEPPINGS) + 1:
            raise InputError(f"table '{title}': row {row[0]!r} has {len(row)} cells")
        for index, cell in enumerate(row):
            if not isinstance(cell, str) or not cell.strip():
                raise InputError(f"table '{title}': empty cell in row {row[0]!r}")
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + ["", note, ""]


def part(name, tables):
    lines = [f".. figures: {name}", ""]
    for table in tables:
        lines += table
    return lines + [f".. end of figures: {name}", ""]


def each(function):
    return [function(stepping) for stepping in STEPPINGS]


# Tables

def signoff_part(run, data):
    reports = data["reports"]

    def outline(stepping, kind):
        report = reports[stepping]
        return f"{grouped(figure(report, f'{kind}_width_um'), 2)} x {grouped(figure(report, f'{kind}_height_um'), 2)} um"

    def verdict(stepping):
        failed = failed_checks(reports[stepping])
        return f"``{reports[stepping]['verdict']}``" + (f" ({', '.join(failed)})" if failed else "")

    def floorplan(stepping):
        verdict_text, findings = data["logs"][stepping]["floorplan"]["verdict"]
        return f"``{verdict_text}`` ({findings} findings)"

    rows = [
        ["Sign-off configuration", *each(lambda s: f"``{SIGNOFF_NAMES[s]}``")],
        ["Die", *each(lambda s: outline(s, "die"))],
        ["Core", *each(lambda s: outline(s, "core"))],
        ["Sign-off verdict, every check in modes ``func`` and ``shift`` at three corners", *each(verdict)],
        ["Floorplan check of the final layout", *each(floorplan)],
        ["Four-state check after reset, on the RTL (A1: its patched copy)",
         *each(lambda s: f"``{data['logs'][s]['four_state']}``")],
        ["Scan shift of the routed netlist", *each(lambda s: f"``{data['scan'][s]['verdict']}``")],
    ]
    note = (f"From the sign-off reports of run {run}, and from the floorplan, four-state and scan checks that "
            "``make signoff`` runs before each sign-off run.")
    return part("signoff", [list_table(f"Sign-off of the steppings (run {run})", rows, note)])


def pins_part(run, data):
    pins = data["pins"]
    reports = data["reports"]
    counts = " / ".join(str(pins["rows"][side]["pins"]) for side in SIDES)

    # B0 and A1 keep A0's pins only as far as their checks show
    def frozen(stepping, name):
        item = item_of(reports[stepping], "frozen", name)
        return f"``{name}`` {item['status']}, {item['text']} (sign-off ``frozen``)"

    b0_pins = (f"``{' '.join(pins['verdict'])}``, {pins['rows']['total']['misses']} misses; north, south and west "
               f"pins at A0's place, east pins {grouped(data['strip'], 2)} um further west (``make compare-pins``)")
    if pins["misses"]:
        b0_pins += "; " + "; ".join(pins["misses"][:5]) + (f" and {len(pins['misses']) - 5} more"
                                                           if len(pins["misses"]) > 5 else "")
    supply = f", and {pins['supply']} supply pins" if pins["supply"] is not None else ""
    rows = [
        ["Pins against A0", f"the reference: {counts} signal pins north / south / west / east{supply}", b0_pins,
         frozen("A1", "pins")],
        ["Pin order against A0", "the reference", frozen("B0", "pin_order"), frozen("A1", "pin_order")],
        ["Outline against A0", "the reference", f"narrowed by {grouped(data['strip'], 2)} um at the east edge",
         frozen("A1", "outline")],
    ]
    note = (f"From the pin comparison of B0 against A0 and the ``frozen`` checks of B0's and A1's sign-off runs "
            f"against A0's final layout, run {run}.")
    return part("pins", [list_table(f"Pins of B0 and A1 against A0 (run {run})", rows, note)])


def supply_part(run, data):
    reports = data["reports"]

    # The workload and corner of the power analysis, the same in every stepping
    settings = set()
    for stepping in STEPPINGS:
        match = parse_item(reports[stepping], "power", "total", POWER_ITEM, search=True)
        settings.add(match.groups())
    if len(settings) != 1:
        raise InputError(f"the power runs differ between the steppings: {sorted(settings)}")
    test, mode, corner = settings.pop()
    volts = SUPPLY_OF_CORNER.search(corner)
    if not volts:
        raise InputError(f"no supply voltage in the corner name {corner}")
    supply = int(volts.group(1)) + int(volts.group(2)) / 100

    drops = {}
    for stepping in STEPPINGS:
        report = reports[stepping]
        drops[stepping] = {}
        for net in ("VDD", "VSS"):
            match = parse_item(report, "ir", f"drop/{net}", DROP_ITEM)
            drops[stepping][net] = {"pct": float(match.group(1)), "limit": float(match.group(2)),
                                    "mv": float(match.group(3))}
        worst = figure(report, "ir_drop_pct")
        if abs(worst - max(drop["pct"] for drop in drops[stepping].values())) > 0.001:
            raise InputError(f"{report['where']}: ir_drop_pct {worst} is not the worse of its rails")
        if abs(figure(report, "ir_drop_mv") / worst * 100 - supply * 1000) > 0.01 * supply * 1000:
            raise InputError(f"{report['where']}: ir_drop_mv and ir_drop_pct do not give {supply:.2f} V")

    def drop(stepping, net):
        value = drops[stepping][net]
        return f"{value['pct']:.3f}% ({value['mv']:.2f} mV)"

    def limit(stepping):
        limits = {value["limit"] for value in drops[stepping].values()}
        if len(limits) != 1:
            raise InputError(f"{reports[stepping]['where']}: the rails have different drop limits")
        value = limits.pop()
        return value, f"{value:g}% ({value / 100 * supply * 1000:.0f} mV)"

    def share(stepping):
        value, _ = limit(stepping)
        return f"{100 * figure(reports[stepping], 'ir_drop_pct') / value:.1f}%"

    def left(stepping):
        value, _ = limit(stepping)
        rest = value - figure(reports[stepping], "ir_drop_pct")
        return f"{rest:.3f}% ({rest / 100 * supply * 1000:.1f} mV)"

    rows = [
        ["Supply", *each(lambda s: f"{supply:.2f} V")],
        ["Power on the workload", *each(lambda s: f"{figure(reports[s], 'power_mw'):.2f} mW")],
        ["SRAM power, from the typical view (an estimate)",
         *each(lambda s: f"{figure(reports[s], 'macro_power_mw'):.2f} mW")],
        ["Current of each net (power over the supply)",
         *each(lambda s: f"{figure(reports[s], 'power_mw') / supply:.1f} mA")],
        ["Static IR drop on ``VDD``, fed at both ends of every strap", *each(lambda s: drop(s, "VDD"))],
        ["Static IR drop on ``VSS``", *each(lambda s: drop(s, "VSS"))],
        ["Limit on each rail", *each(lambda s: limit(s)[1])],
        ["Share of the limit that the block takes (worse rail)", *each(share)],
        ["Left to your grid, supply to the strap ends (worse rail)", *each(left)],
    ]
    note = (f"From sign-off's ``power`` and ``ir`` checks of run {run}, on the run ``{test}`` in mode ``{mode}``. "
            "The current of each net, the share and the rest of the limit are worked out from these figures.")
    title = f"Supply on the workload at {corner} (run {run})"
    return part("supply", [list_table(title, rows, note)])


def clocks_part(run, data):
    reports, clocks = data["reports"], data["clocks"]
    rows = []
    for name in CLOCKS:
        for kind, corner in CORNERS:
            label = f"``{name}``, {corner}"

            def tree(stepping):
                return clocks[stepping][kind]["clocks"][name]

            rows.append([f"{label}, mean at the registers (sign-off)",
                         *each(lambda s: f"{figure(reports[s], f'clock_arrival_{name}_func_{corner}_ns'):.3f} ns")])
            rows.append([f"{label}, late arrival, least to greatest",
                         *each(lambda s: f"{tree(s)['min']:.3f} to {tree(s)['max']:.3f} ns, "
                                         f"mean {tree(s)['mean']:.3f} ns, skew {tree(s)['skew']:.3f} ns")])
            if name == "clk":
                def sram(stepping):
                    times = clocks[stepping][kind]["macro"].values()
                    return f"{min(times):.3f} to {max(times):.3f} ns"
                rows.append([f"{label}, SRAM clock pins, late", *each(sram)])

    # Port registers at ss, where they spread most
    for name in CLOCKS:
        def ports(stepping):
            match = parse_item(reports[stepping], "clocks", f"port_skew/func/ss_100C_1v60/{name}", PORT_SKEW_ITEM)
            return (f"{float(match.group(1)):.3f} ns (at most {match.group(2)} ns), {match.group(7)} port "
                    f"registers, {match.group(6)} over")
        rows.append([f"``{name}``, ss_100C_1v60, port registers in mode ``func``, farthest from the mean",
                     *each(ports)])

    def sinks(stepping, name):
        tree = clocks[stepping]["slow"]["clocks"][name]
        for kind, _ in CORNERS:
            if clocks[stepping][kind]["clocks"][name]["sinks"] != tree["sinks"]:
                raise InputError(f"{stepping}: the clock reports give {name} different sink counts")
        if name == "clk":
            macros = len(clocks[stepping]["slow"]["macro"])
            return (f"{grouped(tree['sinks'])} ({grouped(tree['sinks'] - macros)} register pins and {macros} SRAM "
                    "clock pins)")
        return f"{grouped(tree['sinks'])} register pins"

    rows.append(["``clk`` sinks", *each(lambda s: sinks(s, "clk"))])
    rows.append(["``ring_clk`` sinks", *each(lambda s: sinks(s, "ring_clk"))])
    rows.append(["Clock slew at tt_025C_1v80, worst (sign-off)",
                 *each(lambda s: f"{figure(reports[s], 'clock_slew_ps'):.1f} ps")])
    note = (f"The means at the registers and the port registers come from sign-off's ``clocks`` check of run {run}. "
            "The late arrivals, skews, SRAM clock pins and sinks come from the clock reports of the same run on "
            "sign-off's extracted parasitics, each corner in a session of its own, with the late derate.")
    clock_table = list_table(f"Insertion delay from the clock pin, mode ``func`` (run {run})", rows, note)

    # Read registers against their bank's clk1
    rows = []
    for kind, corner in CORNERS:
        def ahead(stepping):
            read = clocks[stepping][kind]["read"]
            least = min(read, key=lambda bank: read[bank]["ahead"])
            most = max(read, key=lambda bank: read[bank]["ahead"])
            return (f"{signed(read[least]['ahead'])} ns (bank {least}) to {signed(read[most]['ahead'])} ns "
                    f"(bank {most})")
        rows.append([corner, *each(ahead)])
    rows.append(["Read registers of each bank",
                 *each(lambda s: " or ".join(sorted({str(bank["registers"])
                                                     for bank in clocks[s]["slow"]["read"].values()})))])
    note = f"From the clock reports of run {run}. A positive figure is a read register clocked ahead of ``clk1``."
    read_table = list_table(f"Read registers ahead of their bank's ``clk1``, least to greatest (run {run})", rows,
                            note)
    return part("clocks", [clock_table]) + part("read", [read_table])


def slack_part(run, data):
    reports = data["reports"]
    rows = []
    for check in ("setup", "hold"):
        for mode in MODES:
            for _, corner in CORNERS:
                name = f"{check}_slack_{mode}_{corner}_ns"
                rows.append([f"{check.capitalize()}, ``{mode}``, {corner}",
                             *each(lambda s: f"{signed(figure(reports[s], name))} ns")])
    for check in ("setup", "hold"):
        def endpoint(stepping):
            match = parse_item(reports[stepping], "slack", f"{check}/func/ss_100C_1v60", SLACK_ITEM)
            return f"``{match.group(4)}``"
        rows.append([f"Endpoint of the worst {check} path, ``func``, ss_100C_1v60", *each(endpoint)])
    note = (f"From sign-off's ``slack`` check of run {run}, over all paths. Paths through an SRAM arc are estimates, "
            "because the SRAM has a typical view only.")
    return part("slack", [list_table(f"Worst slack over all paths (run {run})", rows, note)])


def scan_part(run, data):
    scan = data["scan"]
    chains = sorted(scan["A0"]["chains"])
    for stepping in STEPPINGS:
        if sorted(scan[stepping]["chains"]) != chains:
            raise InputError(f"{stepping}: chains {sorted(scan[stepping]['chains'])}, A0 has {chains}")
    rows = []
    for index in chains:
        def chain(stepping):
            found = scan[stepping]["chains"][index]
            shifted = scan[stepping]["bits"][index]
            return (f"{grouped(found['flops'])} flops on ``{found['clock']}``, "
                    f"{'inverting' if found['inverting'] else 'not inverting'}; {grouped(shifted['checked'])} bits "
                    f"shifted, {shifted['wrong']} wrong")
        rows.append([f"Chain {index}", *each(chain)])

    def on_chains(stepping):
        on, flops, count = scan[stepping]["on_chains"]
        return f"{grouped(on)} of {grouped(flops)}, on {count} chains"

    def spares(stepping):
        value = scan[stepping]["spare_flops"]
        return grouped(value) if value is not None else "none found in the netlist"

    rows.append(["Scan flops on a chain", *each(on_chains)])
    rows.append(["Spare flops, on no chain", *each(spares)])
    rows.append(["Bits shifted through all chains",
                 *each(lambda s: f"{grouped(sum(b['checked'] for b in scan[s]['bits'].values()))}, "
                                 f"{sum(b['wrong'] for b in scan[s]['bits'].values())} wrong")])
    rows.append(["Registers of the netlist (sign-off ``size``)",
                 *each(lambda s: grouped(figure(data["reports"][s], "registers")))])
    note = f"From the scan check of each routed netlist in run {run}: the chains as traced, then shifted in simulation."
    return part("scan", [list_table(f"Scan chains (run {run})", rows, note)])


def ports_part(run, data):
    logs = data["logs"]

    def floorplan(stepping):
        return logs[stepping]["floorplan"]

    def spares(stepping):
        clusters, logic, ties, share, total = floorplan(stepping)["spares"]
        text = (f"{clusters} clusters, {grouped(int(logic))} spare logic cells and {ties} tie cells, {share}% of "
                f"{grouped(int(total))} logic cells")
        if "used" in floorplan(stepping):
            text += f", after {floorplan(stepping)['used'][0]} spares used by the change"
        return text

    rows = [
        ["Port cells, found by their wiring", *each(lambda s: floorplan(s)["ports"][0])],
        ["Farthest port cell from its pin",
         *each(lambda s: f"{floorplan(s)['ports'][1]} um (``{floorplan(s)['ports'][2]}``)")],
        ["Spare cells", *each(spares)],
        ["Farthest logic cell from a spare cluster",
         *each(lambda s: f"{floorplan(s)['reach'][1]} um (``{floorplan(s)['reach'][0]}``)")],
    ]
    note = f"From the floorplan check of each final layout in run {run} (``make fpcheck-final``)."
    return part("ports", [list_table(f"Port cells and spare cells (run {run})", rows, note)])


def routing_part(run, data):
    reports = data["reports"]

    def item(stepping, name):
        found = item_of(reports[stepping], "routing", name)
        return f"{found['status']}, {found['text']}"

    rows = [
        ["Signal wire on met5", *each(lambda s: f"{grouped(figure(reports[s], 'wire_length_met5_um'), 1)} um")],
        ["Signal nets above met4 (sign-off ``top_layer``)", *each(lambda s: item(s, "top_layer"))],
        ["Nets above met5 (sign-off ``top_supply_layer``)", *each(lambda s: item(s, "top_supply_layer"))],
    ]
    note = f"From sign-off's ``routing`` check of run {run}."
    return part("routing", [list_table(f"Wires of the block on met5 (run {run})", rows, note)])


def views_part(run, data):
    reports = data["reports"]

    def rebuilt(stepping):
        check = check_of(reports[stepping], "rebuilt")
        items = check.get("items") or []
        if not items:
            raise InputError(f"{reports[stepping]['where']}: the rebuilt check has no items")
        passed = sum(1 for item in items if item.get("status") == "pass")
        return f"{check['status']}, {passed} of {len(items)} committed views equal to the built ones"

    def views(stepping):
        found = data["logs"][stepping]["views"]
        return f"``CHECK VIEWS {found['verdict']}``, {found['passed']} items passed, {found['failed']} failed"

    rows = [
        ["Committed views against the built ones (sign-off ``rebuilt``)", *each(rebuilt)],
        ["View check (``make check-views``)", *each(views)],
    ]
    note = (f"From sign-off's ``rebuilt`` check of run {run} and the view check that ``make signoff`` runs after "
            "each sign-off run, on that run's parasitics.")
    return part("views", [list_table(f"Hand-off views (run {run})", rows, note)])


def sram_part(run, data):
    sram = data["sram"]
    rows = []
    for group, label in (("read", "Read paths (``dout1`` to the read registers)"),
                         ("into", "Paths into the SRAM pins")):
        for corner in SRAM_CORNERS:
            for check in ("setup", "hold"):
                rows.append([f"{label}, {corner}, {check}",
                             *each(lambda s: f"{signed(sram[s][corner][(group, check)])} ns")])
    note = (f"From ``make sram-slacks`` on the sign-off parasitics of run {run}, mode ``func``. Every figure rests on "
            "the SRAM's typical view with a derate of 10%, so it is an estimate.")
    return part("sram", [list_table(f"Slack that rests on the SRAM's typical view (run {run})", rows, note)])


# Inputs and output

def input_paths(build):
    paths = {}
    for stepping in STEPPINGS:
        checks = build / "flow" / "checks" / stepping
        paths[stepping] = {
            "report": build / "signoff" / SIGNOFF_NAMES[stepping] / "report.json",
            "log": build / f"signoff-{stepping}.log",
            "scan": build / "scan" / stepping / "shift" / "scan_shift.log",
            "clocks": {kind: checks / f"clocks_{kind}.txt" for kind, _ in CORNERS},
            "sram": {corner: checks / f"sram_slacks_{corner}.txt" for corner in SRAM_CORNERS},
        }
    return paths


def read_inputs(build, paths):
    errors = []
    data = {"reports": {}, "logs": {}, "scan": {}, "clocks": {}, "sram": {}}

    def attempt(what, reader, *args):
        log(f"reading {what}")
        try:
            return reader(*args)
        except InputError as error:
            errors.append(str(error))
            return None

    for stepping in STEPPINGS:
        own = paths[stepping]
        data["reports"][stepping] = attempt(f"{stepping} sign-off report", read_report, own["report"], stepping)
        data["logs"][stepping] = attempt(f"{stepping} sign-off log", read_stepping_log, own["log"], stepping)
        data["scan"][stepping] = attempt(f"{stepping} scan shift log", read_scan, own["scan"], stepping)
        data["clocks"][stepping] = {kind: attempt(f"{stepping} clock report at {corner}", read_clocks,
                                                  own["clocks"][kind], stepping, kind, corner)
                                    for kind, corner in CORNERS}
    data["pins"] = attempt("pin comparison", read_pins, build / "compare_pins.txt")
    data["strip"] = attempt("B0 floorplan", read_strip, build / "flow" / "floorplan" / "B0" / "floorplan.json")

    # The SRAM slacks are made after the run, so they come all or not at all
    present = [path for stepping in STEPPINGS for path in paths[stepping]["sram"].values() if path.exists()]
    if present and len(present) != len(STEPPINGS) * len(SRAM_CORNERS):
        errors.append(f"SRAM slacks exist for some steppings and corners only ({len(present)} files, first "
                      f"{present[0]}); run make sram-slacks for every stepping or remove them")
    elif present:
        for stepping in STEPPINGS:
            data["sram"][stepping] = {corner: attempt(f"{stepping} SRAM slacks at {corner}", read_sram,
                                                      paths[stepping]["sram"][corner], stepping, corner)
                                      for corner in SRAM_CORNERS}
    else:
        data["sram"] = None
        log("no SRAM slack reports, so no SRAM slack table")
    return data, errors


def write_rst(out, run, build, paths, parts):
    lines = [f".. Generated by flow/integration_figures.py from the build folder of run {run}; do not edit.",
             ".. Inputs, in the build folder:"]
    for stepping in STEPPINGS:
        own = paths[stepping]
        for path in [own["report"], own["log"], own["scan"], *own["clocks"].values()]:
            lines.append(f"..   {path.relative_to(build)}")
    lines += ["..   compare_pins.txt", "..   flow/floorplan/B0/floorplan.json"]
    if any(block[0] == ".. figures: sram" for block in parts):
        lines += [f"..   {path.relative_to(build)}" for stepping in STEPPINGS
                  for path in paths[stepping]["sram"].values()]
    lines.append("")
    for block in parts:
        lines += block
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_name(out.name + ".tmp")
    temporary.write_text("\n".join(lines))
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Write the figures of a make signoff build folder for the "
                                                 "integration notes as reStructuredText tables.")
    parser.add_argument("--build", type=Path, required=True, help="build folder of a whole make signoff")
    parser.add_argument("--run", required=True, help="number of the run that made the build folder, such as 050")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not re.fullmatch(r"\d{3}", args.run):
        log(f"FAIL the run must be three digits, not {args.run!r}")
        return 2
    build = args.build.resolve()
    if not build.is_dir():
        log(f"FAIL no build folder {args.build}")
        return 1
    paths = input_paths(build)

    # Read every input and keep each failure
    data, errors = read_inputs(build, paths)
    if errors:
        for error in errors:
            log(f"FAIL {error}")
        log(f"FAIL {len(errors)} inputs missing or unread; {args.out} is not written")
        return 1

    # Build the tables; a missing figure or an unread item stops the script
    try:
        parts = [signoff_part(args.run, data), pins_part(args.run, data), supply_part(args.run, data),
                 clocks_part(args.run, data), slack_part(args.run, data), scan_part(args.run, data),
                 ports_part(args.run, data), routing_part(args.run, data), views_part(args.run, data)]
        if data["sram"] is not None:
            parts.append(sram_part(args.run, data))
    except InputError as error:
        log(f"FAIL {error}; {args.out} is not written")
        return 1
    write_rst(args.out, args.run, build, paths, parts)
    log(f"wrote {args.out}: {len(parts)} parts of run {args.run} for {', '.join(STEPPINGS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
