#!/usr/bin/env python3
# Consistency check of the hand-off views

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# A model's port figure may differ from sign-off's by this share of the whole
# path delay behind it (clock insertion and data path), or by the floor in ns
# where that is larger, on either side
TOLERANCE_SHARE = 0.02
TOLERANCE_NS = 0.020

# With the timer that wrote it, a model must give the flat figures to this much
# in ns, which leaves table interpolation
MODEL_TOLERANCE_NS = 0.015

# A figure is pessimistic where the model asks more setup or hold of an input,
# gives an output later for the top's setup, or earlier for its hold
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "output_late": 1, "output_early": -1}

# Timer runs side by side, each with the threads that its command line gives
TIMER_RUNS = 6

# A port slack with the hand-off SDC may differ from that with the project's
# SDC, both read with the same libraries and wires, by the rounding of the
# written numbers
SDC_TOLERANCE_NS = 0.001

EXCEPTION_HEADINGS = ["Mode", "Corner", "Port", "Bound (ns)", "Internal delay (ns)", "Top budget (ns)"]
TIMING_KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
TRANSITIONS = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_input_transition",
    "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_ideal_network", "set_units",
}
INPUT_COMMANDS = {"create_clock", "set_input_delay", "set_driving_cell", "set_input_transition", "set_case_analysis"}
OUTPUT_COMMANDS = {"set_output_delay"}


class ViewError(Exception):
    pass


class Findings:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def check(self, name, ok, text):
        print(f"check_views: {'pass' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed.append(name)
        return ok


# Liberty

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def get(self, key, default=None):
        values = self.attributes.get(key)
        return values[0] if values else default

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    end = _liberty_statements(tokens, 0, root)
    if end != len(tokens) or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ViewError("the Liberty file is not one library group")
    return root.groups[0]


def _liberty_statements(tokens, at, group):
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            if group.kind == "file":
                raise ViewError("the Liberty file closes a group that it never opened")
            return at + 1
        if at + 1 >= len(tokens):
            raise ViewError(f"the Liberty file ends after {name}")
        if tokens[at + 1] == ":":
            at += 2
            value = []
            while at < len(tokens) and tokens[at] != ";":
                value.append(unquote(tokens[at]))
                at += 1
            if at >= len(tokens):
                raise ViewError(f"attribute {name} has no semicolon")
            group.attributes.setdefault(name, []).append(" ".join(value))
            at += 1
        elif tokens[at + 1] == "(":
            at += 2
            arguments = []
            while at < len(tokens) and tokens[at] != ")":
                if tokens[at] != ",":
                    arguments.append(unquote(tokens[at]))
                at += 1
            at += 1
            if at < len(tokens) and tokens[at] == "{":
                child = Group(name, arguments)
                group.groups.append(child)
                at = _liberty_statements(tokens, at + 1, child)
            else:
                group.attributes.setdefault(name, []).append(arguments)
                if at < len(tokens) and tokens[at] == ";":
                    at += 1
        else:
            raise ViewError(f"unreadable Liberty statement at {name} {tokens[at + 1]}")
    if group.kind != "file":
        raise ViewError(f"group {group.kind} ({', '.join(group.names)}) is not closed")
    return at


def numbers(argument):
    return [float(word) for word in argument.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(library, table, load, transitions=None):
    """The table's value at the given load and transitions {variable: ns}, zero where not given."""
    rows = [numbers(row) for row in table.attributes.get("values", [[]])[0]]
    if not rows or not rows[0]:
        raise ViewError(f"table {table.kind} has no values")
    template_name = table.names[0] if table.names else "scalar"
    if template_name == "scalar":
        return rows[0][0]
    templates = {group.names[0]: group for group in library.all("lu_table_template")}
    if template_name not in templates:
        raise ViewError(f"table template {template_name} is not defined")
    template = templates[template_name]
    point = []
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index:
            raise ViewError(f"template {template_name} has no index_{number}")
        axes.append(numbers(index[0][0]))
        if variable in TRANSITIONS:
            point.append((transitions or {}).get(variable, 0.0))
        elif variable == "total_output_net_capacitance":
            point.append(load)
        else:
            raise ViewError(f"template {template_name} has the unknown variable {variable}")
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0], values, point[0])
    across = [interpolate(axes[1], row, point[1]) for row in rows]
    return interpolate(axes[0], across, point[0])


def liberty_cell(library, name):
    cells = [cell for cell in library.all("cell") if cell.names[:1] == [name]]
    if len(cells) != 1:
        raise ViewError(f"the library holds {len(cells)} cells named {name}")
    return cells[0]


def liberty_ports(library, cell):
    """({bit: direction}, {bus: (from, to)}, {supply: pg_type})"""
    types = {group.names[0]: group for group in library.all("type")}
    bits, buses = {}, {}
    for pin in cell.all("pin"):
        bits[pin.names[0]] = pin.get("direction")
    for bus in cell.all("bus"):
        name = bus.names[0]
        kind = types.get(bus.get("bus_type"))
        if kind is None:
            raise ViewError(f"bus {name} has no type")
        first, last = int(kind.get("bit_from")), int(kind.get("bit_to"))
        buses[name] = (first, last)
        for pin in bus.all("pin"):
            bit = pin.names[0] if "[" in pin.names[0] else f"{name}[{pin.names[0]}]"
            bits[bit] = pin.get("direction") or bus.get("direction")
        for index in range(min(first, last), max(first, last) + 1):
            bits.setdefault(f"{name}[{index}]", bus.get("direction"))
    supplies = {pin.names[0]: pin.get("pg_type") for pin in cell.all("pg_pin")}
    return bits, buses, supplies


def liberty_pins(cell):
    for pin in cell.all("pin"):
        yield pin
    for bus in cell.all("bus"):
        for pin in bus.all("pin"):
            yield pin


def liberty_figures(library, cell, loads):
    """{(port, clock, kind, edge): [values]} of the setup, hold and clock-to-output arcs."""
    figures = {}
    for pin in liberty_pins(cell):
        port = pin.names[0]
        capacitance = float(pin.get("capacitance", 0.0))
        for timing in pin.all("timing"):
            kind = TIMING_KINDS.get(timing.get("timing_type", "combinational"))
            if kind is None:
                continue
            load = capacitance + loads.get(port, 0.0)
            tables = (("rise_constraint", "rise"), ("fall_constraint", "fall")) if kind != "clock_to_output" else \
                (("cell_rise", "rise"), ("cell_fall", "fall"))
            for table_kind, edge in tables:
                for table in timing.all(table_kind):
                    key = (port, timing.get("related_pin"), kind, edge)
                    figures.setdefault(key, []).append(table_value(library, table, load))
    return figures


def driven_model_figures(library, cell, loads, slews):
    """{(port, clock, figure, edge): ns} of the model at the slews of the flat paths.

    slews gives {(port, clock, figure, edge): (data slew, clock slew)}; each
    figure is read at its own path's slews, the late and early
    clock-to-output at those of the late and early paths.
    """
    found = {}
    for pin in liberty_pins(cell):
        port = pin.names[0]
        load = float(pin.get("capacitance", 0.0)) + loads.get(port, 0.0)
        for timing in pin.all("timing"):
            kind = TIMING_KINDS.get(timing.get("timing_type", "combinational"))
            if kind is None:
                continue
            clock = timing.get("related_pin")
            tables = (("rise_constraint", "rise"), ("fall_constraint", "fall")) if kind != "clock_to_output" else \
                (("cell_rise", "rise"), ("cell_fall", "fall"))
            figures = (kind,) if kind != "clock_to_output" else ("output_late", "output_early")
            for table_kind, edge in tables:
                for figure in figures:
                    key = (port, clock, figure, edge)
                    if key not in slews:
                        continue
                    data, clock_slew = slews[key]
                    transitions = {"related_pin_transition": clock_slew, "constrained_pin_transition": data,
                                   "input_net_transition": clock_slew}
                    values = [table_value(library, table, load, transitions) for table in timing.all(table_kind)]
                    if not values:
                        continue
                    pick = min if figure == "output_early" else max
                    found[key] = pick(values + ([found[key]] if key in found else []))
    return found


def model_figures(figures):
    """{(port, clock, figure, edge): ns} as a top times the model, which holds the block's derates."""
    found = {}
    for (port, clock, kind, edge), values in figures.items():
        if kind == "clock_to_output":
            found[(port, clock, "output_late", edge)] = max(values)
            found[(port, clock, "output_early", edge)] = min(values)
        else:
            found[(port, clock, kind, edge)] = max(values)
    return found


# LEF and DEF

def bus_of(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match[1], int(match[2])) if match else (bit, None)


def read_lef(text, macro):
    """{size, pins {name: {direction, use, shapes}}, obstructions {layer: count}} of one macro."""
    lines = [line.split("#", 1)[0] for line in text.splitlines()]
    words = " ".join(lines).replace(";", " ; ").split()
    found = None
    at = 0
    while at < len(words):
        if words[at] == "MACRO" and words[at + 1] == macro:
            found = {"size": None, "pins": {}, "obstructions": {}}
            at += 2
            break
        at += 1
    if found is None:
        raise ViewError(f"the LEF has no macro {macro}")
    section, pin, layer = "macro", None, None
    while at < len(words):
        word = words[at]
        if section == "macro":
            if word == "SIZE":
                found["size"] = (float(words[at + 1]), float(words[at + 3]))
                at += 4
            elif word == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                found["pins"][words[at + 1]] = pin
                section = "pin"
                at += 2
                continue
            elif word == "OBS":
                section = "obs"
            elif word == "END" and at + 1 < len(words) and words[at + 1] == macro:
                break
        elif section in ("pin", "port", "obs"):
            if word == "DIRECTION" and section == "pin":
                pin["direction"] = words[at + 1].lower()
            elif word == "USE" and section == "pin":
                pin["use"] = words[at + 1]
            elif word == "PORT":
                section = "port"
            elif word == "LAYER":
                layer = words[at + 1]
                if section == "obs":
                    found["obstructions"].setdefault(layer, 0)
            elif word == "RECT":
                rect = tuple(round(float(value) * 1000) for value in words[at + 1:at + 5])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if section == "port":
                    pin["shapes"].add((layer, rect))
                elif section == "obs":
                    found["obstructions"][layer] += 1
                at += 5
                continue
            elif word in ("POLYGON", "VIA") and section != "pin":
                raise ViewError(f"the LEF has a {word} shape, which this check does not read")
            elif word == "END":
                if section == "port":
                    section = "pin"
                elif section == "pin":
                    section = "macro"
                    at += 2
                    continue
                else:
                    section = "macro"
        at += 1
    else:
        raise ViewError(f"macro {macro} is not closed")
    if found["size"] is None:
        raise ViewError(f"macro {macro} has no SIZE")
    return found


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def_pins(path):
    """(die rect in DEF units, units a micron, {pin: {direction, use, shapes}})"""
    die, units, pins = None, None, {}
    text = []
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise ViewError("the DEF's DIEAREA is not one rectangle")
                die = tuple(values)
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if die is None or units is None or not inside:
        raise ViewError("the DEF has no UNITS, DIEAREA or PINS")
    for entry in " ".join(text).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ViewError(f"unreadable DEF pin entry: {' '.join(words[:6])}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pins[words[1]] = pin
        ports = [[]]
        at = 2
        while at < len(words):
            if words[at] != "+":
                at += 1
                continue
            key = words[at + 1]
            if key == "DIRECTION":
                pin["direction"] = words[at + 2].lower()
            elif key == "USE":
                pin["use"] = words[at + 2]
            elif key == "PORT":
                if ports[-1]:
                    ports.append([])
            elif key == "LAYER":
                values = [int(word) for word in words[at + 3:at + 11] if word not in "()"]
                ports[-1].append(("shape", words[at + 2], values[:4]))
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", int(words[at + 3]), int(words[at + 4]), words[at + 6]))
            elif key in ("POLYGON", "VIA"):
                raise ViewError(f"pin {words[1]} has a {key} shape, which this check does not read")
            at += 2
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            if len(places) != 1:
                raise ViewError(f"pin {words[1]} has a port without one placement")
            _, x, y, orient = places[0]
            turn = ORIENTATIONS[orient]
            for item in port:
                if item[0] != "shape":
                    continue
                corners = [turn(item[2][0], item[2][1]), turn(item[2][2], item[2][3])]
                xs, ys = sorted(x + corner[0] for corner in corners), sorted(y + corner[1] for corner in corners)
                scale = 1000 / units
                rect = tuple(round(value * scale) for value in (xs[0], ys[0], xs[1], ys[1]))
                pin["shapes"].add((item[1], rect))
    return die, units, pins


# Netlist and SDC

def read_netlist_ports(path, module):
    """({bit: direction}, {bus: (msb, lsb)}) of the module's port declarations."""
    bits, buses = {}, {}
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as file:
        for line in file:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if not match:
                continue
            for name in (word.strip() for word in match[4].split(",")):
                if match[2] is None:
                    bits[name] = match[1]
                    continue
                msb, lsb = int(match[2]), int(match[3])
                buses[name] = (msb, lsb)
                for index in range(min(msb, lsb), max(msb, lsb) + 1):
                    bits[f"{name}[{index}]"] = match[1]
    if not bits:
        raise ViewError(f"no port declarations of module {module} in {path}")
    return bits, buses


def sdc_commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def read_sdc(text):
    """{ports: {port: direction or None}, problems: [for a stand-alone file], loads: {port: pF},
    clocks: {clock: port}, derates: {early, late} of cell delays on the whole design}"""
    ports, problems, loads, clocks, derates = {}, [], {}, {}, {}
    for line in sdc_commands(text):
        command = line.split()[0]
        if command == "set_timing_derate" and "[get_" not in line:
            kinds = set(re.findall(r"-(cell_delay|net_delay|cell_check)\b", line))
            side = re.search(r"-(early|late)\b", line)
            value = re.search(r"(\d+(?:\.\d+)?)\s*$", line)
            if side and value and (not kinds or "cell_delay" in kinds):
                derates[side[1]] = float(value[1])
        if command not in SDC_COMMANDS:
            problems.append(f"command {command}")
        for word in ("::env", "[exec", "[info", "[file", "/opt/"):
            if word in line:
                problems.append(f"{word} in {command}")
        for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", line):
            options = re.findall(r"(?:^|\s)(-[a-z_]+)(?=\s)", line[:match.start()])
            option = options[-1] if options else ""
            direction = None
            if command in INPUT_COMMANDS or option == "-from":
                direction = "input"
            elif command in OUTPUT_COMMANDS or option == "-to":
                direction = "output"
            for name in match[1].strip("{}").split():
                if ports.get(name) and direction and ports[name] != direction:
                    problems.append(f"port {name} is used as input and output")
                ports[name] = ports.get(name) or direction
                if command == "set_load":
                    load = re.search(r"(-?\d+(?:\.\d+)?(?:e-?\d+)?)\s+\[get_ports", line)
                    if load:
                        loads[name] = float(load[1])
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            port = re.search(r"\[get_ports\s+\{?([^}\]\s]+)", line)
            if name and port:
                clocks[name[1]] = port[1]
    return {"ports": ports, "problems": problems, "loads": loads, "clocks": clocks, "derates": derates}


# Port sets of the views

def bus_ranges(bits):
    """{bus: (high, low)} from bit names, or a problem where the bits are not contiguous."""
    indices = {}
    for bit in bits:
        bus, index = bus_of(bit)
        if index is not None:
            indices.setdefault(bus, set()).add(index)
    ranges, problems = {}, []
    for bus, found in indices.items():
        high, low = max(found), min(found)
        if len(found) != high - low + 1:
            problems.append(f"bus {bus} has gaps")
        ranges[bus] = (high, low)
    return ranges, problems


def normalized(ranges):
    return {bus: (max(pair), min(pair)) for bus, pair in ranges.items()}


def compare_ports(findings, views):
    """views: {name: (bits {bit: direction or None}, declared ranges or None)}; the first is the reference."""
    names = list(views)
    reference_name = names[0]
    reference_bits, reference_ranges = views[reference_name]
    reference_ranges = normalized(reference_ranges) if reference_ranges is not None else bus_ranges(reference_bits)[0]
    for name in names[1:]:
        bits, declared = views[name]
        missing = sorted(set(reference_bits) - set(bits))
        extra = sorted(set(bits) - set(reference_bits))
        turned = sorted(bit for bit in set(bits) & set(reference_bits)
                        if bits[bit] is not None and bits[bit] != reference_bits[bit])
        derived, gaps = bus_ranges(bits)
        ranges = normalized(declared) if declared is not None else derived
        wrong_ranges = sorted(bus for bus in set(ranges) | set(reference_ranges) if ranges.get(bus) != reference_ranges.get(bus))
        problems = []
        if missing:
            problems.append(f"lacks {', '.join(missing[:5])}")
        if extra:
            problems.append(f"adds {', '.join(extra[:5])}")
        if turned:
            problems.append("directions differ on " + ", ".join(f"{bit} ({bits[bit]} against {reference_bits[bit]})"
                                                                 for bit in turned[:5]))
        if wrong_ranges:
            problems.append("bus ranges differ on " + ", ".join(
                f"{bus} {ranges.get(bus)} against {reference_ranges.get(bus)}" for bus in wrong_ranges[:5]))
        problems += gaps
        findings.check(f"ports/{name}", not problems,
                       "; ".join(problems) if problems else f"{len(bits)} port bits as in the {reference_name}")


# Timer reports

def report_sections(text):
    """{(port, direction, edge, side, clock): report text} and the other @@ lines."""
    sections, facts = {}, {}
    key, lines = None, []
    for line in text.splitlines():
        if line.startswith("@@ "):
            if key is not None:
                sections[key] = "\n".join(lines)
            words = line.split()
            if words[1] == "port":
                key, lines = (tuple(words[2:7]) + ("",))[:5], []
            else:
                facts[" ".join(words[1:-1])] = words[-1]
                key = None
            continue
        if key is not None:
            lines.append(line)
    if key is not None:
        sections[key] = "\n".join(lines)

    # A report of a port without a clock holds the worst path of each path
    # group, so give each path a section of its own
    split = {}
    for key, body in sections.items():
        parts = re.split(r"(?m)^(?=Startpoint:)", body)
        paths = [part for part in parts if part.startswith("Startpoint:")]
        if len(paths) <= 1:
            split[key] = body
        else:
            for number, part in enumerate(paths, 1):
                split[key[:4] + (f"{key[4]}#{number}",)] = part
    return split, facts


ROW = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([v^]\s+)?(.*?)\s*$")


def read_path(text, port, direction):
    """The figures of one path report, or None where there is no path."""
    if "No paths found" in text or not text.strip():
        return None
    group = re.search(r"^Path Group:\s*(.*)$", text, re.M)
    kind = re.search(r"^Path Type:\s*(\w+)", text, re.M)
    if kind is None:
        raise ViewError(f"unreadable path report for {port}")
    rows = []
    for line in text.splitlines():
        match = ROW.match(line)
        if match and not line.strip().startswith("Delay"):
            rows.append((float(match[1]) if match[1] else None, float(match[2]), match[4]))
    path = {"group": group[1] if group else "", "type": kind[1], "exception": False, "slack": None}
    arrival = [at for at, row in enumerate(rows) if row[2] == "data arrival time"]
    if not arrival:
        raise ViewError(f"the path report for {port} has no data arrival time")
    launch, capture = rows[:arrival[0]], rows[arrival[0] + 1:]
    path["arrival"] = rows[arrival[0]][1]
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", text, re.M)
    if slack:
        path["slack"] = float(slack[1])
    if any(row[2] in ("max_delay", "min_delay") for row in capture) or path["group"] in ("path delay", "asynchronous"):
        path["exception"] = True
    bound = [row for row in capture if row[2] == "max_delay"]
    path["max_delay"] = bound[0][0] if bound and bound[0][0] is not None else None
    clock = next((re.match(r"clock (\S+) \((rise|fall) edge\)", row[2]) for row in launch
                  if re.match(r"clock \S+ \((rise|fall) edge\)", row[2])), None)
    path["launch_clock"] = clock[1] if clock else None
    path["launch_edge"] = next((row[1] for row in launch if re.match(r"clock \S+ \((rise|fall) edge\)", row[2])), None)
    if direction == "input":
        port_rows = [row for row in launch if row[2] == f"{port} (in)"]
        if not port_rows:
            raise ViewError(f"the path report from {port} does not pass the port")
        path["port_arrival"] = port_rows[0][1]
    capture_clock = next((re.match(r"clock (\S+) \((rise|fall) edge\)", row[2]) for row in capture
                          if re.match(r"clock \S+ \((rise|fall) edge\)", row[2])), None)
    path["capture_clock"] = capture_clock[1] if capture_clock else None
    network = [row for row in capture if row[2].startswith("clock network delay")]
    library = [row for row in capture if row[2] in ("library setup time", "library hold time")]
    if network and library:
        path["capture_latency"] = network[0][0]
        path["library_time"] = library[0][0]
    return path


EXPANDED_ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([v^]\s+)?(.*?)\s*$")


def expanded_rows(text):
    """(slew, increment, time, description) of each row of a path report with a slew column."""
    rows = []
    for line in text.splitlines():
        match = EXPANDED_ROW.match(line)
        if not match or line.strip().startswith(("Slew", "Delay")):
            continue
        values = [float(word) for word in match[1].split()]
        if len(values) == 3:
            rows.append((values[0], values[1], values[2], match[3]))
        elif len(values) == 2:
            rows.append((None, values[0], values[1], match[3]))
        elif len(values) == 1:
            rows.append((None, None, values[0], match[3]))
        else:
            raise ViewError(f"unreadable row of a path report: {line.strip()}")
    return rows


def driven_path(text, port, direction, clock_ports):
    """The figures of one path timed with the SDC's drivers, and the slews at the pins.

    Each figure leaves out the driving cells' own delays, which a top replaces
    with its drivers, so that it can be set beside the model read at the
    same slews.
    """
    if "No paths found" in text or not text.strip():
        return None
    base = read_path_kind(text, port)
    if base is None:
        return None
    rows = expanded_rows(text)
    arrival = [index for index, row in enumerate(rows) if row[3] == "data arrival time"]
    if not arrival:
        raise ViewError(f"the path report for {port} has no data arrival time")
    launch, capture = rows[:arrival[0]], rows[arrival[0] + 1:]

    def clock_pin(section):
        found = [row for row in section if row[0] is not None and
                 any(row[3] == f"{name} (in)" for name in clock_ports)]
        if not found:
            raise ViewError(f"the path report for {port} does not pass a clock port")
        return found[0]

    def edge_time(section):
        edges = [row for row in section if re.match(r"clock \S+ \((rise|fall) edge\)", row[3])]
        if not edges:
            raise ViewError(f"the path report for {port} has no clock edge")
        return edges[0][2], re.match(r"clock (\S+) ", edges[0][3])[1]

    path = {"exception": base["exception"]}
    if path["exception"]:
        return path
    if direction == "input":
        port_rows = [row for row in launch if row[3] == f"{port} (in)"]
        if not port_rows or port_rows[0][0] is None:
            raise ViewError(f"the path report from {port} does not give the port's slew")
        library = [row for row in capture if row[3] in ("library setup time", "library hold time")]
        pins = [row for row in capture if row[0] is not None]
        if not library or not pins:
            path["unchecked"] = True
            return path
        edge, clock = edge_time(capture)
        driver = clock_pin(capture)
        latency = pins[-1][2] - edge - driver[1]
        path.update(clock=clock, through=rows[arrival[0]][2] - port_rows[0][2], library=library[0][1],
                    latency=latency, data_slew=port_rows[0][0], clock_slew=driver[0])
    else:
        edge, clock = edge_time(launch)
        driver = clock_pin(launch)
        path.update(clock=clock, delay=rows[arrival[0]][2] - edge - driver[1], clock_slew=driver[0], data_slew=0.0)
    return path


def read_path_kind(text, port):
    """Whether a path report holds a path, and if it is under an exception."""
    group = re.search(r"^Path Group:\s*(.*)$", text, re.M)
    if re.search(r"^Path Type:\s*(\w+)", text, re.M) is None:
        raise ViewError(f"unreadable path report for {port}")
    rows = expanded_rows(text)
    exception = any(row[3] in ("max_delay", "min_delay") for row in rows) or \
        (group is not None and group[1] in ("path delay", "asynchronous"))
    return {"exception": exception}


def driven_figures(sections, clock_ports):
    """{(port, clock, figure, edge): (ns, path delay)} and {key: (data slew, clock slew)} of driven paths."""
    found, slews, left_out = {}, {}, {}
    for (port, direction, edge, side, _), text in sections.items():
        path = driven_path(text, port, direction, clock_ports)
        if path is None:
            continue
        if path["exception"]:
            left_out[port] = "path exception"
            continue
        if path.get("unchecked"):
            left_out[port] = "no clocked check"
            continue
        if direction == "input":
            figure = "setup" if side == "max" else "hold"
            value = (path["through"] - path["library"] - path["latency"] if side == "max"
                     else path["latency"] + path["library"] - path["through"])
            key = (port, path["clock"], figure, edge)
            before = found.get(key)
            keep_worst(found, key, value, path["through"] + path["latency"])
        else:
            key = (port, path["clock"], "output_late" if side == "max" else "output_early", edge)
            before = found.get(key)
            keep_worst(found, key, path["delay"], path["delay"])
        if found[key] != before:
            slews[key] = (path["data_slew"], path["clock_slew"])
    return found, slews, left_out


def keep_worst(found, key, value, span):
    """Keep the figure of a key that asks most of the top, as the model's arcs do.

    A port under input delays of two clocks (scan_en) is reported against a
    capturing clock more than once, and each report may end on another path.
    """
    if key in found:
        worse = value < found[key][0] if key[2] == "output_early" else value > found[key][0]
        if not worse:
            return
    found[key] = (value, span)


def flat_figures(sections):
    """{(port, clock, figure, edge): (ns, path delay)} of the flat paths, and the ports left out with the reason."""
    found, left_out = {}, {}
    for (port, direction, edge, side, clock), text in sections.items():
        path = read_path(text, port, direction)
        if path is None:
            continue
        if path["exception"]:
            left_out[port] = "path exception"
            continue
        if direction == "input":
            if path["capture_clock"] is None or "library_time" not in path:
                left_out[port] = "no clocked check"
                continue
            through = path["arrival"] - path["port_arrival"]
            span = through + path["capture_latency"]
            if side == "max":
                keep_worst(found, (port, path["capture_clock"], "setup", edge),
                           through - path["library_time"] - path["capture_latency"], span)
            else:
                keep_worst(found, (port, path["capture_clock"], "hold", edge),
                           path["capture_latency"] + path["library_time"] - through, span)
        else:
            if path["launch_clock"] is None:
                left_out[port] = "not launched by a clock"
                continue
            figure = "output_late" if side == "max" else "output_early"
            delay = path["arrival"] - path["launch_edge"]
            keep_worst(found, (port, path["launch_clock"], figure, edge), delay, delay)
    return found, left_out


def exception_figures(sections):
    """{port: (internal delay in ns, bound)} of the ports under a path delay bound.

    The internal delay is what the bound leaves no slack for, from a port
    arrival of 0 through the endpoint's own check, over both edges.
    """
    found = {}
    for (port, direction, edge, side, clock), text in sections.items():
        if direction != "input" or side != "max":
            continue
        path = read_path(text, port, direction)
        if path is None or not path["exception"]:
            continue
        if path["max_delay"] is None or path["slack"] is None:
            raise ViewError(f"the path delay report from {port} gives no bound or slack")
        internal = path["max_delay"] - path["slack"] - path["port_arrival"]
        if port not in found or internal > found[port][0]:
            found[port] = (internal, path["max_delay"])
    return found


def port_slacks(sections):
    found = {}
    for (port, direction, edge, side, clock), text in sections.items():
        path = read_path(text, port, direction)
        if path is not None and path["slack"] is not None:
            found[(port, edge, side, clock)] = path["slack"]
    return found


def compare_timing(findings, name, model, flat, left_out, clocks, table, share, floor):
    """Each model figure against the flat one; every figure of either side must have its partner.

    A figure outside the bound fails on either side; the table and the message
    say which side it lies on.
    """
    by_port = {(port, clocks.get(clock, clock), figure, edge): value for (port, clock, figure, edge), value in flat.items()}
    rows, outside, unmatched = [], [], []
    for key in sorted(set(model) | set(by_port)):
        port = key[0]
        if port in left_out:
            if key in model and left_out[port] == "path exception":
                unmatched.append(f"{'/'.join(key)} is an arc of a port under a path exception")
            continue
        if key not in model or key not in by_port:
            unmatched.append(f"{'/'.join(key)} only in the {'model' if key in model else 'flat timing'}")
            continue
        reference, span = by_port[key]
        difference = model[key] - reference
        allowed = max(floor, share * abs(span))
        side = "pessimistic" if difference * PESSIMISTIC_SIGN[key[2]] >= 0 else "optimistic"
        rows.append((key, model[key], reference, span, difference, allowed, side))
        if abs(difference) > allowed:
            outside.append(f"{'/'.join(key)} {model[key]:.3f} against {reference:.3f} ({side})")
    with open(table, "w") as file:
        file.write(f"{'port':<18} {'clock':<9} {'figure':<13} {'edge':<5} {'model':>9} {'flat':>9} {'path':>8} "
                   f"{'diff':>8} {'allowed':>8} side\n")
        for key, value, reference, span, difference, allowed, side in rows:
            file.write(f"{key[0]:<18} {key[1]:<9} {key[2]:<13} {key[3]:<5} {value:9.4f} {reference:9.4f} {span:8.4f} "
                       f"{difference:8.4f} {allowed:8.4f} {side}\n")
        for port, reason in sorted(left_out.items()):
            file.write(f"{port:<18} not compared: {reason}\n")
    bound = f"{share:.0%} of the path or {floor * 1000:.0f} ps" if share else f"{floor * 1000:.0f} ps"
    worst = {}
    for row in rows:
        if row[6] not in worst or abs(row[4]) / row[5] > abs(worst[row[6]][4]) / worst[row[6]][5]:
            worst[row[6]] = row
    text = "; ".join(f"worst {side} {row[0][0]} {row[0][2]} {row[0][3]} by {abs(row[4]) * 1000:.1f} ps "
                     f"({abs(row[4]) / abs(row[3]):.2%} of its path, {abs(row[4]) / row[5]:.0%} of the bound)"
                     for side, row in sorted(worst.items())) or "no figure"
    if outside or unmatched:
        message = "; ".join(outside[:5] + unmatched[:5])
        if outside:
            message = f"{len(outside)} of {len(rows)} figures beyond {bound}: {message}; {text}; table in {table}"
    else:
        message = (f"{len(rows)} figures within {bound}: {text}; {len(set(left_out))} ports not compared; "
                   f"table in {table}")
    findings.check(name, bool(rows) and not outside and not unmatched, message)
    return rows


def read_exceptions(path):
    """{(mode, corner, port): (bound, internal, budget)} of the hand-off's table of exception bounds."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    header = ", ".join(f'"{column}"' for column in EXCEPTION_HEADINGS)
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == f":header: {header}")
    except StopIteration:
        raise ViewError(f"{path} has no table headed {header}") from None
    for line in lines[start + 1:]:
        if not line.strip():
            continue
        words = [word.strip() for word in line.split(",")]
        if not line.startswith("   ") or len(words) != len(EXCEPTION_HEADINGS):
            raise ViewError(f"unreadable row of {path}: {line.strip()}")
        mode, corner, port = words[:3]
        if (mode, corner, port) in rows:
            raise ViewError(f"{path} names {port} twice in mode {mode} at {corner}")
        rows[(mode, corner, port)] = tuple(float(word) for word in words[3:])
    if not rows:
        raise ViewError(f"{path} has no bound")
    return rows


def judge_exceptions(findings, name, mode, corner, table, flat_text, where, share, floor):
    """The top's bounds on the exception ports against the flat paths from them."""
    measured = exception_figures(flat_sections(flat_text, where))
    given = {port: values for (row_mode, row_corner, port), values in table.items()
             if (row_mode, row_corner) == (mode, corner)}
    problems, worst = [], None
    for port in sorted(set(measured) | set(given)):
        if port not in given or port not in measured:
            problems.append(f"{port} only in the {'table' if port in given else 'flat timing'}")
            continue
        bound, internal, budget = given[port]
        flat_internal, flat_bound = measured[port]
        difference = internal - flat_internal
        allowed = max(floor, share * abs(flat_internal))
        if abs(bound - flat_bound) > SDC_TOLERANCE_NS or abs(budget - (bound - internal)) > SDC_TOLERANCE_NS:
            problems.append(f"{port} gives a bound of {bound:.3f} and budget {budget:.3f} against the flat bound "
                            f"{flat_bound:.3f}")
        elif abs(difference) > allowed:
            side = "pessimistic" if difference > 0 else "optimistic"
            problems.append(f"{port} internal delay {internal:.3f} against {flat_internal:.3f} ({side})")
        if worst is None or abs(difference) / allowed > abs(worst[1]) / worst[2]:
            worst = (port, difference, allowed)
    text = (f"{len(given)} ports, worst {worst[0]} off by {worst[1] * 1000:+.1f} ps" if worst else "no port")
    findings.check(name, bool(given) and not problems, "; ".join(problems[:5]) if problems else text)


def count_warnings(text):
    return [line for line in text.splitlines() if re.search(r"\b(warning|error)\b", line, re.I)]


# Judgements

def check_files(findings, name, views, def_file, corners, modes):
    """Reads the views and checks their ports, supplies, outline, pins and SDC text; returns what was read."""
    lef = read_lef((views / f"{name}.lef").read_text(), "tpcc")
    libraries = {}
    for mode in modes:
        for corner in corners:
            path = views / f"{name}_{corner}_{mode}.lib"
            if findings.check(f"views/{mode}/{corner}", path.is_file(), f"model {path.name} "
                              f"{'read' if path.is_file() else 'is missing'}"):
                libraries[(mode, corner)] = read_liberty(path.read_text())
    sdcs = {mode: read_sdc((views / f"{name}_{mode}.sdc").read_text()) for mode in modes}
    netlist_bits, netlist_buses = read_netlist_ports(views / f"{name}.v", "tpcc")
    powered_bits, _ = read_netlist_ports(views / f"{name}.pg.v", "tpcc")
    die, units, def_pins = read_def_pins(def_file)
    print(f"check_views: {name}: LEF, {len(libraries)} timing models, 2 netlists, {len(sdcs)} SDC files "
          f"and the final DEF read")

    # Compare the ports of the views
    signal = {pin: data["direction"] for pin, data in lef["pins"].items() if data["use"] == "SIGNAL"}
    supplies = {pin: data["use"] for pin, data in lef["pins"].items() if data["use"] != "SIGNAL"}
    port_views = {"netlist": (netlist_bits, netlist_buses), "LEF": (signal, None)}
    for (mode, corner), library in libraries.items():
        bits, buses, pg_pins = liberty_ports(library, liberty_cell(library, "tpcc"))
        port_views[f"Liberty {corner} {mode}"] = (bits, buses)
        findings.check(f"supplies/Liberty {corner} {mode}", sorted(pg_pins) == sorted(supplies),
                       f"supply pins {', '.join(sorted(pg_pins))} against the LEF's {', '.join(sorted(supplies))}")
    for mode, sdc in sdcs.items():
        port_views[f"SDC {mode}"] = (sdc["ports"], None)
        findings.check(f"sdc/{mode}/alone", not sdc["problems"],
                       "; ".join(sorted(set(sdc["problems"]))[:5]) if sdc["problems"] else
                       "reads no file, variable or command beyond SDC")
    compare_ports(findings, port_views)
    powered_supplies = {bit: direction for bit, direction in powered_bits.items() if bit not in netlist_bits}
    findings.check("supplies/powered netlist", sorted(powered_supplies) == sorted(supplies) and
                   all(direction == "inout" for direction in powered_supplies.values()) and
                   {bit: powered_bits.get(bit) for bit in netlist_bits} == netlist_bits,
                   f"supply ports {', '.join(sorted(powered_supplies))} beside the plain netlist's ports")
    findings.check("supplies/LEF", len(supplies) == 2 and all(
        lef["pins"][pin]["shapes"] and all(layer == "met5" for layer, _ in lef["pins"][pin]["shapes"]) for pin in supplies),
        f"{len(supplies)} supply pins, on {', '.join(sorted({layer for pin in supplies for layer, _ in lef['pins'][pin]['shapes']}))}")

    # Compare the outline and pin shapes with the final DEF
    width, height = (die[2] - die[0]) * 1000 // units, (die[3] - die[1]) * 1000 // units
    size = tuple(round(value * 1000) for value in lef["size"])
    findings.check("outline", size == (width, height) and die[:2] == (0, 0),
                   f"LEF size {lef['size'][0]:.2f} x {lef['size'][1]:.2f} um, DEF die {width / 1000:.2f} x {height / 1000:.2f} um")
    wrong = sorted(pin for pin in set(def_pins) | set(lef["pins"])
                   if pin not in def_pins or pin not in lef["pins"] or def_pins[pin]["shapes"] != lef["pins"][pin]["shapes"]
                   or def_pins[pin]["direction"] != lef["pins"][pin]["direction"])
    findings.check("pins/DEF", not wrong, f"{len(wrong)} pins differ from the final DEF: {', '.join(wrong[:5])}" if wrong else
                   f"{len(def_pins)} pins with the DEF's layers, shapes and directions")
    obstructed = sorted(lef["obstructions"])
    findings.check("obstructions", all(layer in obstructed for layer in ("met1", "met2", "met3", "met4"))
                   and "met5" not in obstructed, f"obstructions on {', '.join(obstructed)}")
    return {"lef": lef, "libraries": libraries, "sdcs": sdcs, "bits": netlist_bits, "buses": netlist_buses}


def judge_top(findings, name, status, text, log):
    warnings = count_warnings(text)
    linked = "handoff_check_top: linked" in text
    findings.check(name, status == 0 and linked and not warnings,
                   f"exit {status}, {len(warnings)} warnings or errors, {'linked' if linked else 'not linked'}; "
                   f"log in {log}" + (f": {warnings[0].strip()}" if warnings else ""))


def flat_sections(text, where):
    sections, facts = report_sections(text)
    if facts.get("unannotated") != "0":
        raise ViewError(f"{facts.get('unannotated')} loaded drivers have no parasitics; see {where}")
    if not sections:
        raise ViewError(f"no port was reported in {where}")
    return sections


def judge_driven(findings, name, library, sdc, flat_text, where, table, share, floor):
    """The model at the slews that sign-off's drivers give, against the driven paths, held to the bound.

    A driver into a long port wire shields part of its capacitance, which a
    pin of one lumped capacitance cannot show, so such a port fails here
    although it passes at the check's ideal drive.
    """
    try:
        sections = flat_sections(flat_text, where)
        measured, slews, left_out = driven_figures(sections, set(sdc["clocks"].values()))
        clocks = sdc["clocks"]
        model_slews = {(port, clocks.get(clock, clock), figure, edge): value
                       for (port, clock, figure, edge), value in slews.items()}
        cell = liberty_cell(library, "tpcc")
        # Keep every arc of the model, so that an arc without a driven path is found unmatched
        model = model_figures(liberty_figures(library, cell, sdc["loads"]))
        model.update(driven_model_figures(library, cell, sdc["loads"], model_slews))
    except ViewError as error:
        findings.check(name, False, str(error))
        return None
    return compare_timing(findings, name, model, measured, left_out, clocks, table, share, floor)


def judge_driven_cover(findings, modes, corners, driven):
    """Every mode and corner must have had its driven comparison."""
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in driven:
                findings.check(f"driven/{mode}/{corner}", False,
                               "no driven comparison was made for this mode and corner")


def judge_timing(findings, name, library, sdc, flat_text, where, table, share, floor):
    model = model_figures(liberty_figures(library, liberty_cell(library, "tpcc"), sdc["loads"]))
    measured, left_out = flat_figures(flat_sections(flat_text, where))
    return compare_timing(findings, name, model, measured, left_out, sdc["clocks"], table, share, floor)


def sdc_warnings(log):
    """The warnings and errors that the timer gave while it read the constraints."""
    match = re.search(r"^handoff_check_flat: reading .*?$(.*?)^handoff_check_flat: constraints read$", log, re.M | re.S)
    if match is None:
        raise ViewError("the timer's log does not show the constraints read")
    return count_warnings(match[1])


def judge_sdc(findings, mode, corner, project_text, alone_text, alone_log, where):
    warnings = sdc_warnings(alone_log)
    expected = port_slacks(flat_sections(project_text, where))
    got = port_slacks(flat_sections(alone_text, where))
    off = sorted(key for key in set(expected) | set(got)
                 if key not in expected or key not in got or abs(expected[key] - got[key]) > SDC_TOLERANCE_NS)
    worst = max((abs(expected[key] - got[key]) for key in set(expected) & set(got)), default=0.0)
    if warnings:
        text = f"{len(warnings)} warnings reading it alone: {warnings[0].strip()}"
    elif off:
        text = f"{len(off)} port slacks differ from the project's SDC: " + ", ".join("/".join(key) for key in off[:5])
    else:
        text = f"{len(expected)} port slacks as with the project's SDC, within {worst * 1000:.1f} ps"
    findings.check(f"sdc/{mode}/{corner}", not warnings and not off and bool(expected), text)


# Timer runs

def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_order(port):
    index = re.search(r"\[(\d+)\]$", port)
    return (port_group(port), int(index[1]) if index else -1)


def write_summary(path, name, rows):
    """The worst difference of each port group, figure and side, by mode and corner, as a CSV table."""
    with open(path, "w") as file:
        file.write("stepping,mode,corner,group,figure,worst_port,edge,model_ns,signoff_ns,difference_ns,path_ns,"
                   "allowed_ns,side\n")
        for (mode, corner), found in sorted(rows.items()):
            worst = {}
            for key, value, reference, span, difference, allowed, side in found:
                group = (port_group(key[0]), key[2], side)
                if group not in worst or abs(difference) / allowed > abs(worst[group][4]) / worst[group][5]:
                    worst[group] = (key, value, reference, span, difference, allowed, side)
            for group, (key, value, reference, span, difference, allowed, side) in sorted(worst.items()):
                file.write(f"{name.removeprefix('tpcc_').upper()},{mode},{corner},{group[0]},{group[1]},{key[0]},{key[3]},{value:.4f},{reference:.4f},"
                           f"{difference:+.4f},{span:.4f},{allowed:.4f},{side}\n")


def run_timer(timer, script, environment, log):
    command = shlex.split(timer) + [str(ROOT / "flow" / script)]
    with open(log, "w") as file:
        result = subprocess.run(command, env=os.environ | environment, stdout=file, stderr=subprocess.STDOUT)
    return result.returncode


def write_wrapper(path, bits, buses):
    declarations, connections = [], []
    singles = [bit for bit in bits if bus_of(bit)[1] is None]
    for name in sorted(singles) + sorted(buses):
        direction = bits[name] if name in bits else bits[f"{name}[{min(buses[name])}]"]
        width = f"[{buses[name][0]}:{buses[name][1]}] " if name in buses else ""
        declarations.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")
    ports = ", ".join(sorted(singles) + sorted(buses))
    path.write_text(f"module tpcc_top ({ports});\n" + "\n".join(declarations) +
                    "\n  tpcc u_tpcc (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a stepping against each other")
    parser.add_argument("--name", required=True, help="stem of the views, such as tpcc_a0")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--parasitics", required=True, type=Path, help="sign-off's parasitics folder")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--library", action="append", required=True, help="CORNER=cell Liberty")
    parser.add_argument("--macro-library", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--sdc", required=True, help="the project's SDC")
    parser.add_argument("--timer", required=True, help="command line of the timer that wrote the models")
    parser.add_argument("--signoff-timer", required=True, help="command line of the timer that sign-off runs")
    parser.add_argument("--timer-runs", type=int, default=TIMER_RUNS, help="timer runs side by side")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    cell_libraries = dict(entry.split("=", 1) for entry in args.library)
    views = args.views
    findings = Findings()

    try:
        # Read the views and compare them with each other and the DEF
        read = check_files(findings, args.name, views, args.def_file, args.corners, args.modes)
        exceptions = read_exceptions(views / f"{args.name}_exceptions.rst")

        # Read each timing model into a top level
        wrapper = args.work / "tpcc_top.v"
        write_wrapper(wrapper, read["bits"], read["buses"])
        for mode, corner in read["libraries"]:
            log = args.work / f"top_{corner}_{mode}.log"
            status = run_timer(args.timer, "handoff_check_top.tcl", {
                "TPCC_TOP_LEFS": " ".join(args.lefs + [str(views / f"{args.name}.lef")]),
                "TPCC_TOP_LIBS": f"{cell_libraries[corner]} {views / f'{args.name}_{corner}_{mode}.lib'}",
                "TPCC_TOP_NETLIST": str(wrapper)}, log)
            judge_top(findings, f"top/{mode}/{corner}", status, log.read_text(), log)

        # Time the final netlist one corner a run: on the hand-off's parasitics
        # with the timer that wrote the models, and on sign-off's with sign-off's
        def flat(timer, corners, spefs, mode, sdc, kind, drivers, tag, report="full"):
            for spef in spefs.values():
                if not spef.is_file():
                    raise ViewError(f"the parasitics {spef} are missing")
            log = args.work / f"{tag}.log"
            scratch = args.work / f"{tag}.scratch"
            scratch.mkdir(exist_ok=True)
            environment = {
                "TPCC_CHECK_CORNERS": " ".join(corners), "TPCC_LEFS": " ".join(args.lefs + [args.macro_lef]),
                "TPCC_NETLIST": str(views / f"{args.name}.v"), "TPCC_CHECK_SDC": str(sdc),
                "TPCC_CHECK_SDC_KIND": kind, "TPCC_CHECK_MODE": mode, "TPCC_CHECK_DRIVERS": drivers,
                "TPCC_CHECK_OUT": str(args.work / f"{tag}_%CORNER%.txt"), "TPCC_CHECK_SCRATCH": str(scratch),
                "TPCC_CHECK_FORMAT": report}
            for corner in corners:
                environment[f"TPCC_LIBS_{corner}"] = f"{cell_libraries[corner]} {args.macro_library}"
                environment[f"TPCC_SPEF_{corner}"] = str(spefs[corner])
            status = run_timer(timer, "handoff_check_flat.tcl", environment, log)
            outs = {corner: args.work / f"{tag}_{corner}.txt" for corner in corners}
            if status != 0 or not all(out.is_file() for out in outs.values()):
                raise ViewError(f"the timer stopped with exit {status}; see {log}")
            return outs, log

        # Run the timer for every mode and corner side by side, then judge
        own = {corner: views / f"{args.name}_{corner}.spef" for corner in args.corners}
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.timer_runs) as pool:
            for mode, corner in read["libraries"]:
                jobs[("model", mode, corner)] = pool.submit(
                    flat, args.timer, [corner], own, mode, args.sdc, "project", "none", f"model_{corner}_{mode}")
                signoff = args.parasitics / f"{corner}.spef"
                if signoff.is_file():
                    jobs[("signoff", mode, corner)] = pool.submit(
                        flat, args.signoff_timer, [corner], {corner: signoff}, mode, args.sdc, "project", "none",
                        f"signoff_{corner}_{mode}")
                    jobs[("driven", mode, corner)] = pool.submit(
                        flat, args.signoff_timer, [corner], {corner: signoff}, mode, args.sdc, "project", "kept",
                        f"driven_{corner}_{mode}", "expanded")
        rows, driven = {}, {}
        for mode, corner in read["libraries"]:
            library, sdc = read["libraries"][(mode, corner)], read["sdcs"][mode]
            outs, _ = jobs[("model", mode, corner)].result()
            judge_timing(findings, f"model/{mode}/{corner}", library, sdc, outs[corner].read_text(), outs[corner],
                         args.work / f"model_table_{corner}_{mode}.txt", 0.0, MODEL_TOLERANCE_NS)
            if ("signoff", mode, corner) not in jobs:
                findings.check(f"timing/{mode}/{corner}", False,
                               f"sign-off's parasitics {args.parasitics / f'{corner}.spef'} are missing, so the model "
                               f"is not compared with sign-off's timing")
                continue
            # A sign-off run of an older layout leaves the netlist's new nets without wires
            try:
                outs, _ = jobs[("signoff", mode, corner)].result()
                rows[(mode, corner)] = judge_timing(
                    findings, f"timing/{mode}/{corner}", library, sdc, outs[corner].read_text(), outs[corner],
                    args.work / f"timing_table_{corner}_{mode}.txt", TOLERANCE_SHARE, TOLERANCE_NS)
                judge_exceptions(findings, f"exceptions/{mode}/{corner}", mode, corner, exceptions,
                                 outs[corner].read_text(), outs[corner], TOLERANCE_SHARE, TOLERANCE_NS)
            except ViewError as error:
                findings.check(f"timing/{mode}/{corner}", False, str(error))
            try:
                outs, _ = jobs[("driven", mode, corner)].result()
            except ViewError as error:
                findings.check(f"driven/{mode}/{corner}", False, str(error))
                continue
            found = judge_driven(
                findings, f"driven/{mode}/{corner}", library, sdc, outs[corner].read_text(), outs[corner],
                args.work / f"driven_table_{corner}_{mode}.txt", TOLERANCE_SHARE, TOLERANCE_NS)
            if found is not None:
                driven[(mode, corner)] = found
        judge_driven_cover(findings, args.modes, args.corners,
                           set(driven) | {key[1:] for key in jobs if key[0] == "driven"})
        write_summary(args.work / "timing_summary.txt", args.name, rows)
        write_summary(args.work / "driven_summary.txt", args.name, driven)

        # Read each SDC back alone against the project's SDC in its mode, with
        # all corners loaded as when it was written
        for mode in args.modes:
            project, _ = flat(args.timer, args.corners, own, mode, args.sdc, "project", "kept", f"sdc_project_{mode}")
            alone, log = flat(args.timer, args.corners, own, mode, views / f"{args.name}_{mode}.sdc", "alone", "kept",
                              f"sdc_alone_{mode}")
            for corner in args.corners:
                judge_sdc(findings, mode, corner, project[corner].read_text(), alone[corner].read_text(),
                          log.read_text(), alone[corner])
    except (OSError, ViewError, ValueError, KeyError, IndexError) as error:
        findings.check("run", False, f"{type(error).__name__}: {error}")

    print(f"check_views: {args.name}: {findings.passed} passed, {len(findings.failed)} failed")
    if findings.failed:
        print(f"CHECK VIEWS FAIL {args.name}: {', '.join(findings.failed)}")
        return 1
    print(f"CHECK VIEWS PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
