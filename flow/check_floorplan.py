#!/usr/bin/env python3
# Floorplan and scan check of a placed tpcc

import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
PIN_SIDES = [("rx_", "west"), ("sym_", "north"), ("can_", "east")]
EDGE_GAP = 15.0
CHANNEL_RANGE = (40.0, 60.0)
# Rows narrower than this get no tap cells from the flow's tap step.
MIN_TAP_ROW = 14.0
PIN_RULE_SHARE = 0.85
ASPECT_RANGE = (1.45, 1.60)
UTILIZATION_GROWTH = 0.10
SRAM_READ_PIN = "dout1"
CHAINS = 8
NOT_CELLS = ("tapvpwrvgnd", "fill", "decap")
NOT_LOGIC = NOT_CELLS + ("diode",)
BUFFER = r"__(?!bufinv)(clkbuf|buf|bufbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$"
INVERTER = r"__(clkinv|inv|bufinv)\w*_\d+$"
CLOCK_PORTS = ("clk", "ring_clk")
PORT_CELL = r"^sky130_fd_sc_hd__buf_\d+$"
PORT_CELL_REACH = 50.0
SPARE_MIX = {kind: f"sky130_fd_sc_hd__{kind}_2" for kind in (
    "inv", "buf", "nand2", "nor2", "and2", "or2", "a21oi", "o21ai", "mux2", "xor2", "dfrtp", "dfstp")}
SPARE_TIE = "sky130_fd_sc_hd__conb_1"
SPARE_HIGH_PINS = ("RESET_B", "SET_B")
SPARE_SHARE = (0.008, 0.015)
SPARE_REACH = 200.0
CLUSTER_RADIUS = 40.0
SPARE_FLOP = r"__df[rs]tp_\d+$"
DEF_ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_lef(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "rect": [float(value) for value in rect.groups()] if rect else None,
                }
            cells[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": "BLOCK" if re.search(r"CLASS BLOCK", body) else "CORE",
                "pins": pins,
            }
    return cells


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {
                "master": master, "status": status, "x": float(x) / units, "y": float(y) / units, "orient": orient,
            }
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[unescape(match.group(1))] = {"master": match.group(2), "status": "UNPLACED"}
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        layer = re.search(r"LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        if not name or name.group(1) in ("VDD", "VSS") or not place:
            continue
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        centre = (x, y)
        if layer and place.group(3) in DEF_ORIENTS:
            box = [float(value) / units for value in layer.groups()[1:]]
            offset = DEF_ORIENTS[place.group(3)]((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            centre = (x + offset[0], y + offset[1])
        pins[unescape(name.group(1))] = {
            "x": x, "y": y, "centre": centre, "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
        }
    nets = {}
    routing = {}
    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        # Take the connections from ahead of the first option, because routing
        # points have the same form as connections
        head, plus, tail = entry.partition(" + ")
        net = unescape(name.group(1))
        nets[net] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head)]
        if any(inst == "PIN" for inst, _ in nets[net]):
            routing[net] = plus + tail
    blockages = [[float(value) / units for value in box] for box in re.findall(
        r"- PLACEMENT \+ SOFT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages, "routing": routing, "units": units}


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def cell_centre(component, cell):
    width, height = cell["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def placed(component):
    return component["status"] != "UNPLACED"


def index_nets(layout):
    pin_nets = {}
    port_nets = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                port_nets[pin] = net
    layout["pin_nets"] = pin_nets
    layout["port_nets"] = port_nets


def pin_direction(layout, cells, inst, pin):
    master = layout["components"].get(inst, {}).get("master")
    return cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction")


def report(failures, topic, summary, details):
    # List one finding in full, or count several and show the first
    if len(details) == 1:
        failures.append(f"{topic}: {details[0]}")
    elif details:
        failures.append(f"{topic}: {len(details)} {summary}, such as {details[0]}")


def routed_length(text, units):
    # Sum the wire segments of a net's regular wiring. Vias, patches and
    # virtual joints add no length.
    tokens = re.findall(r"[()]|[^\s()]+", text)
    length = 0
    wiring = False
    current = None
    index = 0

    def point(start):
        if tokens[start] != "(":
            raise ValueError(f"expected a point at '{tokens[start]}'")
        end = tokens.index(")", start)
        values = tokens[start + 1:end]
        if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
            raise ValueError(f"bad point ( {' '.join(values)} )")
        return values, end + 1

    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    wiring, current = True, None
                    index += 3
                elif wiring and keyword in ("SHAPE", "MASK"):
                    index += 3
                else:
                    wiring = False
                    index += 2
            elif not wiring:
                index += 1
            elif token == "NEW":
                current = None
                index += 2
            elif token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                values, index = point(index)
                x = current[0] if values[0] == "*" else int(values[0])
                y = current[1] if values[1] == "*" else int(values[1])
                if current is not None:
                    length += abs(x - current[0]) + abs(y - current[1])
                current = (x, y)
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                values, index = point(index + 1)
                current = (current[0] if values[0] == "*" else int(values[0]),
                           current[1] if values[1] == "*" else int(values[1]))
            elif current is not None and re.fullmatch(r"[A-Za-z_][\w.\[\]$]*", token):
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in DEF_ORIENTS else 1
            else:
                raise ValueError(f"unexpected '{token}'")
    except (ValueError, IndexError, TypeError) as error:
        return None, str(error) or "the wiring ends early"
    return length / units, None


def macro_box(component, cell):
    width, height = cell["size"]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def read_edge(component, cell):
    # Side of the macro that carries the read data pins, after orientation
    rect = cell["pins"][f"{SRAM_READ_PIN}[0]"]["rect"]
    width, height = cell["size"]
    top = rect[1] > height / 2
    if component["orient"] in ("S", "FS"):
        top = not top
    return "north" if top else "south"


def check_outline(layout, plan, failures):
    if any(abs(a - b) > 0.01 for a, b in zip(layout["die"], plan["die"])):
        failures.append(f"outline: die {layout['die']} differs from the plan {plan['die']}")
    if layout["rows"]:
        x0 = min(row[0] for row in layout["rows"])
        y0 = min(row[1] for row in layout["rows"])
        y1 = max(row[1] for row in layout["rows"]) + 2.72
        x1 = max(row[0] + row[2] * row[3] for row in layout["rows"])
        core = [x0, y0, x1, y1]
    else:
        core = plan["core"]
        failures.append("outline: the layout has no rows")
    for x, y, count, step in layout["rows"]:
        if count * step < MIN_TAP_ROW:
            failures.append(f"taps: row at ({x:.2f}, {y:.2f}) is {count * step:.2f} um wide, under {MIN_TAP_ROW} um, "
                            "and gets no tap cell")
    if any(abs(a - b) > 0.5 for a, b in zip(core, plan["core"])):
        failures.append(f"outline: core {core} differs from the plan {plan['core']}")
    aspect = plan["core_width_a0_um"] / (core[3] - core[1])
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"outline: A0 aspect {aspect:.3f} is outside {ASPECT_RANGE}")
    return core


def check_macros(layout, plan, cells, core, failures):
    macros = {name: component for name, component in layout["components"].items()
              if cells.get(component["master"], {}).get("class") == "BLOCK"}
    if len(macros) != len(plan["macros"]):
        failures.append(f"macros: {len(macros)} placed, the plan has {len(plan['macros'])}")
    boxes = {}
    for name, component in sorted(macros.items()):
        cell = cells[component["master"]]
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"macros: {name} is not fixed")
            continue
        if component["orient"] not in ORIENTS:
            failures.append(f"orientation: {name} is rotated ({component['orient']})")
            continue
        box = macro_box(component, cell)
        boxes[name] = box
        bank = int(re.search(r"\[(\d+)\]", name).group(1))
        slot = next(slot for slot in plan["macros"] if slot["bank"] == bank)
        if ORIENTS[component["orient"]] != slot["orient"]:
            failures.append(f"orientation: {name} is {ORIENTS[component['orient']]}, the plan has {slot['orient']}")
        if read_edge(component, cell) != slot["read_edge"]:
            failures.append(f"orientation: {name} reads on its {read_edge(component, cell)} edge, "
                            f"away from the return-bus channel")
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1], "north": core[3] - box[3]}
        for side, gap in gaps.items():
            if gap < EDGE_GAP - 0.01:
                failures.append(f"keep-out: {name} lies {gap:.2f} um from the {side} core edge")
        east_b0 = core[0] + plan["core_width_b0_um"] - box[2]
        if east_b0 < EDGE_GAP - 0.01:
            failures.append(f"keep-out: {name} lies {east_b0:.2f} um from the B0 east core edge")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0 and overlap_y > 0:
                failures.append(f"keep-out: macros {first} and {second} overlap")
            elif overlap_y > 0 and -overlap_x < CHANNEL_RANGE[1] + 1 and not \
                    CHANNEL_RANGE[0] <= -overlap_x <= CHANNEL_RANGE[1]:
                failures.append(f"keep-out: channel of {-overlap_x:.2f} um between {first} and {second}")
            elif overlap_x > 0 and -overlap_y < CHANNEL_RANGE[1] + 1 and not \
                    CHANNEL_RANGE[0] <= -overlap_y <= CHANNEL_RANGE[1]:
                failures.append(f"keep-out: channel of {-overlap_y:.2f} um between {first} and {second}")
    for box in plan["blockages"].values():
        if not any(all(abs(a - b) < 0.01 for a, b in zip(box, found)) for found in layout["blockages"]):
            failures.append(f"keep-out: soft blockage {box} is missing")
    return boxes


def check_utilization(layout, plan, cells, core, macro_boxes, failures):
    area = 0.0
    spare_area = 0.0
    for name, component in layout["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            failures.append(f"utilization: no LEF for {component['master']}")
            return
        if cell["class"] == "BLOCK" or any(word in component["master"] for word in NOT_CELLS):
            continue
        area += cell["size"][0] * cell["size"][1]
        if name.startswith("spare_"):
            spare_area += cell["size"][0] * cell["size"][1]
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macro_boxes.values())
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = area / free
    print(f"check_floorplan: utilization {utilization:.3f} placed with the spare cells counted, "
          f"{plan['utilization']:.3f} planned")
    print(f"check_floorplan: spare cells {spare_area:.1f} um2, {spare_area / free:.4f} of the free area")
    if not plan["utilization"] - 0.005 <= utilization <= plan["utilization"] + UTILIZATION_GROWTH:
        failures.append(f"utilization: {utilization:.3f} is outside {plan['utilization']:.3f} "
                        f"to {plan['utilization'] + UTILIZATION_GROWTH:.3f}")
    wanted = 0.43 if plan["stepping"] == "A0" else 0.48
    if abs(plan["utilization"] - wanted) > 0.01:
        failures.append(f"utilization: the plan gives {plan['utilization']:.3f} for {plan['stepping']}, "
                        f"not {wanted:.2f}")


def pin_side(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                 "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(layout, plan, failures, reference=None):
    die = layout["die"]
    planned = {pin["name"]: pin for pin in plan["pins"]}
    for name in planned:
        if name not in layout["pins"]:
            failures.append(f"pins: {name} is not placed")
    for name, pin in layout["pins"].items():
        side = pin_side(pin, die)
        wanted = next((side_name for prefix, side_name in PIN_SIDES if name.startswith(prefix)), "south")
        if side != wanted:
            failures.append(f"pins: {name} lies on the {side} edge, not the {wanted}")
        if side in ("north", "south") and pin["x"] > PIN_RULE_SHARE * plan["core_width_b0_um"]:
            failures.append(f"pins: {name} lies east of {PIN_RULE_SHARE} of the B0 core width")
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("met4"):
            failures.append(f"layers: pin {name} is on {pin['layer']}")
    if reference:
        for name, pin in layout["pins"].items():
            if name not in reference["pins"]:
                continue
            old = reference["pins"][name]
            side = pin_side(pin, die)
            if side != "east" and (abs(old["x"] - pin["x"]) > 0.001 or abs(old["y"] - pin["y"]) > 0.001):
                failures.append(f"pins: {name} moved from the reference")
        east = sorted((pin["y"], name) for name, pin in layout["pins"].items() if pin_side(pin, die) == "east")
        east_ref = sorted((pin["y"], name) for name, pin in reference["pins"].items()
                          if pin_side(pin, reference["die"]) == "east")
        if [name for _, name in east] != [name for _, name in east_ref]:
            failures.append("pins: the east pins changed order against the reference")


def check_layers(settings, failures):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER", low)
    if low != "met1" or high != "met4":
        failures.append(f"layers: signals route on {low} to {high}, not met1 to met4")
    if clock_low not in LAYER_ORDER or LAYER_ORDER.index(clock_low) > LAYER_ORDER.index("met4"):
        failures.append(f"layers: clocks start on {clock_low}")


def port_cell_name(port):
    return "port_" + port.replace("[", "_").replace("]", "")


def check_ports(layout, cells, failures):
    components = layout["components"]
    wiring = []
    names = []
    masters = []
    statuses = []
    distances = []
    found = set()
    for port, pin in sorted(layout["pins"].items()):
        if port in CLOCK_PORTS:
            continue
        net = layout["port_nets"].get(port)
        others = [connection for connection in layout["nets"].get(net, []) if connection != ("PIN", port)]
        listed = ", ".join(f"{inst} {pin_name}" for inst, pin_name in others[:3]) or "nothing"

        # Find the port cell by connectivity
        if pin["direction"] == "INPUT":
            if len(others) != 1 or pin_direction(layout, cells, *others[0]) != "INPUT":
                wiring.append(f"input {port} drives {len(others)} pins ({listed}), not the input of one port cell")
                continue
        elif pin["direction"] == "OUTPUT":
            if len(others) != 1 or pin_direction(layout, cells, *others[0]) != "OUTPUT":
                wiring.append(f"the net of output {port} holds {len(others)} pins ({listed}), "
                              "not only the output of its port cell")
                continue
        else:
            wiring.append(f"{port} has direction {pin['direction']}, neither input nor output")
            continue
        cell = others[0][0]
        found.add(cell)
        component = components[cell]

        # Hold the cell to its name, kind, status and distance
        if cell != port_cell_name(port):
            names.append(f"{cell} on {port} (wanted {port_cell_name(port)})")
        if not re.search(PORT_CELL, component["master"]):
            masters.append(f"{cell} on {port} is {component['master']}")
        if component["status"] != "FIXED":
            statuses.append(f"{cell} on {port} is {component['status']}")
        if placed(component) and component["master"] in cells:
            centre = cell_centre(component, cells[component["master"]])
            distance = ((centre[0] - pin["centre"][0]) ** 2 + (centre[1] - pin["centre"][1]) ** 2) ** 0.5
            distances.append((distance, port, cell))
    stray = sorted(name for name in components if name.startswith("port_") and name not in found)
    report(failures, "ports", "ports are not wired to one port cell each", wiring)
    report(failures, "ports", "port cells have the wrong name", [f"port cell {text}" for text in names])
    report(failures, "ports", "port cells are not buffers", [f"port cell {text}" for text in masters])
    report(failures, "ports", "port cells are not FIXED", [f"port cell {text}, not FIXED" for text in statuses])
    report(failures, "ports", "cells named as port cells sit on no port",
           [f"{name} is named as a port cell but is not one" for name in stray])
    distances.sort(reverse=True)
    far = [f"port cell {cell} lies {distance:.1f} um from its pin {port}, beyond {PORT_CELL_REACH:.0f} um"
           for distance, port, cell in distances if distance > PORT_CELL_REACH]
    report(failures, "ports", f"port cells lie beyond {PORT_CELL_REACH:.0f} um of their pins", far)
    if distances:
        print(f"check_floorplan: {len(distances)} port cells found by their wiring, the farthest "
              f"{distances[0][0]:.1f} um from its pin ({distances[0][1]})")
    else:
        failures.append("ports: no port cell found")

    # Report the first cells of each clock port
    for port in CLOCK_PORTS:
        pin = layout["pins"].get(port)
        net = layout["port_nets"].get(port)
        if pin is None or net is None:
            print(f"check_floorplan: clock port {port} is not placed or has no net")
            continue
        spans = []
        for inst, _ in layout["nets"][net]:
            component = components.get(inst)
            if component and placed(component) and component["master"] in cells:
                centre = cell_centre(component, cells[component["master"]])
                spans.append(((centre[0] - pin["centre"][0]) ** 2 + (centre[1] - pin["centre"][1]) ** 2) ** 0.5)
        text = layout["routing"].get(net, "")
        if not re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text):
            wire = "no routing in the DEF"
        else:
            length, problem = routed_length(text, layout["units"])
            wire = f"routed length {length:.1f} um" if problem is None else f"routed length not parsed ({problem})"
        if spans:
            print(f"check_floorplan: {port} feeds {len(spans)} first cells, {min(spans):.1f} to {max(spans):.1f} um "
                  f"from its pin, {wire}")
        else:
            print(f"check_floorplan: {port} feeds no placed cell, {wire}")


def check_spares(layout, cells, failures, used=()):
    components = layout["components"]
    pin_nets = layout["pin_nets"]
    clusters = {}
    odd = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if not match or (match.group(2) not in SPARE_MIX and match.group(2) != "tie"):
            odd.append(f"{name} belongs to no cluster kind")
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    report(failures, "spares", "spare cells have names outside the cluster scheme", odd)

    # Check the mix of each cluster
    mix = []
    for index, members in sorted(clusters.items()):
        missing = [kind for kind in list(SPARE_MIX) + ["tie"] if kind not in members]
        if missing:
            mix.append(f"cluster {index} lacks {', '.join(missing)}")
        for kind, name in sorted(members.items()):
            wanted = SPARE_TIE if kind == "tie" else SPARE_MIX[kind]
            if components[name]["master"] != wanted:
                mix.append(f"{name} is {components[name]['master']}, not {wanted}")
    report(failures, "spares", "cluster members are missing or of the wrong cell", mix)

    # Check the ties and the open outputs
    ties = []
    outputs = []
    for index, members in sorted(clusters.items()):
        tie = members.get("tie")
        for side, tie_pin in (("lo", "LO"), ("hi", "HI")):
            net = f"spare_{index}_{side}"
            drivers = [(inst, pin) for inst, pin in layout["nets"].get(net, [])
                       if inst == "PIN" or pin_direction(layout, cells, inst, pin) == "OUTPUT"]
            if tie is not None and drivers != [(tie, tie_pin)]:
                listed = ", ".join(f"{inst} {pin}" for inst, pin in drivers) or "nothing"
                ties.append(f"net {net} is driven by {listed}, not {tie} {tie_pin}")
        for kind, name in sorted(members.items()):
            if kind == "tie" or name in used:
                continue
            for pin, info in sorted(cells.get(components[name]["master"], {}).get("pins", {}).items()):
                net = pin_nets.get((name, pin))
                if info["direction"] == "INPUT" and pin == "CLK":
                    # A spare flop's clock pin joins the clock tree, because a
                    # register whose clock is tied is unclocked to the timer
                    # and fails sign-off's constrained check
                    drivers = [(inst, other) for inst, other in layout["nets"].get(net, [])
                               if inst == "PIN" or pin_direction(layout, cells, inst, other) == "OUTPUT"]
                    on_tree = net is not None and len(drivers) == 1 and (
                        drivers[0] in (("PIN", "clk"), ("PIN", "ring_clk")) or
                        re.search(r"__(clk)?(buf|inv)", components.get(drivers[0][0], {}).get("master", "")))
                    if not on_tree:
                        ties.append(f"{name} CLK is on net {net}, not on a clock net")
                elif info["direction"] == "INPUT":
                    wanted = f"spare_{index}_{'hi' if pin in SPARE_HIGH_PINS else 'lo'}"
                    if net is None:
                        ties.append(f"{name} {pin} is not connected, not tied to {wanted}")
                    elif net != wanted:
                        ties.append(f"{name} {pin} is tied to net {net}, not {wanted}")
                elif info["direction"] == "OUTPUT" and net is not None:
                    loads = [f"{inst} {other}" for inst, other in layout["nets"][net] if (inst, other) != (name, pin)]
                    if loads:
                        outputs.append(f"{name} {pin} drives net {net} ({', '.join(loads[:3])}), not left open")
    report(failures, "spares", "spare inputs are not tied through their cluster's tie cell", ties)
    report(failures, "spares", "spare outputs are not open", outputs)

    # A metal-only change takes spares into the logic: each must exist and
    # drive a load, and it no longer counts as a spare
    if used:
        missing = sorted(name for name in used if name not in components)
        report(failures, "spares", "used spares named by the change are not in the layout", missing)
        idle = []
        for name in sorted(used):
            if name not in components:
                continue
            driven = [net for (inst, pin), net in pin_nets.items() if inst == name and
                      pin_direction(layout, cells, inst, pin) == "OUTPUT" and
                      any(other != (name, pin) for other in layout["nets"].get(net, []))]
            if not driven:
                idle.append(f"{name} drives no load")
        report(failures, "spares", "used spares are not wired into the logic", idle)
        for index, members in sorted(clusters.items()):
            taken = sorted(kind for kind, name in members.items() if name in used)
            if taken:
                print(f"check_floorplan: cluster {index} gives {len(taken)} spares to the change: {', '.join(taken)}")
        print(f"check_floorplan: {len(used)} spares used by the change, no longer counted as spares")

    # Count the spare logic cells against the logic cells
    logic = [name for name, component in components.items() if not name.startswith("spare_")
             and cells.get(component["master"], {}).get("class") != "BLOCK"
             and not any(word in component["master"] for word in NOT_LOGIC)]
    spare_logic = sum(1 for members in clusters.values() for kind, name in members.items()
                      if kind != "tie" and name not in used)
    share = spare_logic / len(logic) if logic else 0.0
    print(f"check_floorplan: {len(clusters)} spare clusters, {spare_logic} spare logic cells and "
          f"{sum(1 for members in clusters.values() if 'tie' in members)} tie cells, "
          f"{100 * share:.2f}% of {len(logic)} logic cells")
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        failures.append(f"spares: spare cells are {100 * share:.2f}% of the logic cells, outside "
                        f"{100 * SPARE_SHARE[0]:.1f}% to {100 * SPARE_SHARE[1]:.1f}%")

    # Find each cluster's centre and spread
    centres = []
    spread = []
    unplaced = []
    for index, members in sorted(clusters.items()):
        points = []
        for name in members.values():
            component = components[name]
            if not placed(component) or component["master"] not in cells:
                unplaced.append(name)
                continue
            points.append((name, cell_centre(component, cells[component["master"]])))
        if not points:
            continue
        centre = tuple(sum(point[axis] for _, point in points) / len(points) for axis in (0, 1))
        centres.append(centre)
        for name, point in points:
            distance = ((point[0] - centre[0]) ** 2 + (point[1] - centre[1]) ** 2) ** 0.5
            if distance > CLUSTER_RADIUS:
                spread.append((distance, f"{name} lies {distance:.1f} um from the centre of cluster {index}, "
                                         f"beyond {CLUSTER_RADIUS:.0f} um"))
    report(failures, "spares", "spare cells are not placed", unplaced)
    report(failures, "spares", f"spare cells lie beyond {CLUSTER_RADIUS:.0f} um of their cluster centre",
           [text for _, text in sorted(spread, reverse=True)])
    if not centres:
        failures.append("spares: no spare cluster is placed")
        return

    # Hold every logic cell to its nearest cluster
    # Global placement leaves a few cells on the macros, which legalization
    # moves off them later and where no cluster can stand, so such cells are
    # counted and left out; on a legal layout there are none.
    macros = [macro_box(component, cells[component["master"]]) for component in components.values()
              if cells.get(component["master"], {}).get("class") == "BLOCK" and placed(component)]
    names = []
    points = []
    on_macros = 0
    for name in logic:
        component = components[name]
        if placed(component) and component["master"] in cells:
            x, y = cell_centre(component, cells[component["master"]])
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in macros):
                on_macros += 1
                continue
            names.append(name)
            points.append((x, y))
    if on_macros:
        print(f"check_floorplan: {on_macros} logic cells stand on a macro, left out of the spare reach")
    if len(names) + on_macros < len(logic):
        failures.append(f"spares: {len(logic) - len(names) - on_macros} logic cells are not placed")
    if not names:
        return
    points = np.array(points)
    nearest = np.full(len(points), np.inf)
    for centre in centres:
        nearest = np.minimum(nearest, np.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
    order = np.argsort(-nearest)
    worst = int(order[0])
    print(f"check_floorplan: the farthest logic cell from a spare cluster is {names[worst]}, "
          f"{nearest[worst]:.1f} um")
    report(failures, "spares", f"logic cells lie beyond {SPARE_REACH:.0f} um of every spare cluster",
           [f"logic cell {names[index]} lies {nearest[index]:.1f} um from the nearest spare cluster, "
            f"beyond {SPARE_REACH:.0f} um" for index in order if nearest[index] > SPARE_REACH])


def trace(net_name, layout, cells, drivers, through):
    # Walk back to a port or the first cell that is not in the through list,
    # counting the inverters on the way
    inverted = False
    for _ in range(64):
        driver = drivers.get(net_name)
        if driver is None:
            return ("none", None, inverted)
        inst, pin = driver
        if inst == "PIN":
            return ("port", pin, inverted)
        master = layout["components"][inst]["master"]
        step = next((pin_name for pattern, pin_name in through if re.search(pattern, master)), None)
        if step is None:
            return ("cell", inst, inverted)
        inverted ^= bool(re.search(INVERTER, master))
        net_name = layout["pin_nets"].get((inst, step))
    return ("none", None, inverted)


def reaches_port(layout, pin_nets, net, port):
    # Follow buffers forward to a test_mode gate and from its output to the port
    waiting = [(net, False)]
    seen = set()
    while waiting:
        net, gated = waiting.pop()
        if net is None or (net, gated) in seen or len(seen) > 64:
            continue
        seen.add((net, gated))
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if gated and pin == port:
                    return True
                continue
            master = layout["components"][inst]["master"]
            if pin == "A" and re.search(BUFFER, master):
                waiting.append((pin_nets.get((inst, "X")), gated))
            elif pin == "A" and re.search(INVERTER, master):
                waiting.append((pin_nets.get((inst, "Y")), gated))
            elif not gated and re.search(r"__and2", master):
                waiting.append((pin_nets.get((inst, "X")), True))
    return False


def check_scan(layout, cells, failures):
    pin_nets = layout["pin_nets"]
    drivers = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if layout["pins"].get(pin) is not None and not pin.startswith(("scan_out", "rx_tready",
                                                                             "sym_tready", "can_", "ring_out")):
                    drivers.setdefault(net, (inst, pin))
                continue
            master = layout["components"].get(inst, {}).get("master")
            if master and cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    clock_through = [(BUFFER, "A"), (INVERTER, "A"), (r"__s?dlclkp", "CLK")]
    data_through = [(BUFFER, "A"), (INVERTER, "A")]
    flops = {name for name, component in layout["components"].items()
             if re.search(r"__se?df", component["master"])}
    # Spare flops hold no function until a later metal-only change uses one,
    # so they belong to no chain, and such a change must stitch the flop or
    # accept it untested by scan.
    spare_flops = {name for name, component in layout["components"].items()
                   if name.startswith("spare_") and re.search(SPARE_FLOP, component["master"])}
    plain = sorted(name for name, component in layout["components"].items()
                   if re.search(r"__e?df[a-z]+_\d", component["master"]) and name not in spare_flops)
    if plain:
        failures.append(f"scan: {len(plain)} flops have no scan twin, such as {plain[0]}")
    print(f"check_floorplan: {len(flops)} scan flops, {len(spare_flops)} spare flops left out of the chains")
    if not flops:
        failures.append("scan: the layout has no scan flops")
        return
    stitched = any(trace(pin_nets.get((flop, "SCD")), layout, cells, drivers, data_through)[1] != flop
                   for flop in sorted(flops)[:50])
    if not stitched:
        failures.append(f"scan: the chains are not stitched, so {len(flops)} scan flops are in no chain")
        return
    domain = {}
    for flop in flops:
        clock = pin_nets.get((flop, "CLK")) or pin_nets.get((flop, "CLK_N"))
        kind, source, _ = trace(clock, layout, cells, drivers, clock_through)
        domain[flop] = source if kind == "port" else None
    next_of = {}
    first_of = {}
    for flop in flops:
        kind, source, inverted = trace(pin_nets.get((flop, "SCD")), layout, cells, drivers, data_through)
        if inverted:
            failures.append(f"scan: {flop} takes inverted scan data from {source}")
        elif kind == "port" and source.startswith("scan_in"):
            first_of[source] = flop
        elif kind == "cell" and source in flops:
            next_of[source] = flop
        else:
            failures.append(f"scan: {flop} takes scan data from {source}")
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        flop = first_of.get(port)
        if flop is None:
            failures.append(f"scan: chain {chain} has no first flop")
            lengths.append(0)
            continue
        members = []
        while flop is not None and flop not in seen:
            seen.add(flop)
            members.append(flop)
            flop = next_of.get(flop)
        lengths.append(len(members))
        wanted = "ring_clk" if chain == 0 else "clk"
        wrong = [member for member in members if domain.get(member) != wanted]
        if wrong:
            failures.append(f"scan: chain {chain} holds {len(wrong)} flops not on {wanted}, such as {wrong[0]}")
        last = members[-1]
        kind, source, _ = trace(pin_nets.get((last, "D")), layout, cells, drivers, data_through)
        if kind == "cell" and source in domain and domain[source] != domain.get(last):
            failures.append(f"scan: chain {chain} ends on synchronizer stage {last}")
        for reset_pin in ("RESET_B", "SET_B"):
            kind, source, _ = trace(pin_nets.get((last, reset_pin)), layout, cells, drivers, data_through)
            if kind == "port":
                failures.append(f"scan: chain {chain} ends on reset synchronizer stage {last}")
        out_net = pin_nets.get((last, "Q")) or pin_nets.get((last, "Q_N"))
        if not reaches_port(layout, pin_nets, out_net, f"scan_out[{chain}]"):
            failures.append(f"scan: chain {chain} does not reach scan_out[{chain}] through a test_mode gate")
    missing = flops - seen
    if missing:
        failures.append(f"scan: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if max(lengths[1:]) - min(lengths[1:]) > 1:
        failures.append(f"scan: chains 1 to {CHAINS - 1} are not balanced ({lengths[1:]})")
    print(f"check_floorplan: chain lengths {lengths}")


def check(def_path, plan, settings, cells, reference_path=None, used=()):
    failures = []
    layout = read_def(def_path)
    reference = read_def(reference_path) if reference_path else None
    core = check_outline(layout, plan, failures)
    boxes = check_macros(layout, plan, cells, core, failures)
    check_utilization(layout, plan, cells, core, boxes, failures)
    check_pins(layout, plan, failures, reference)
    check_layers(settings, failures)
    index_nets(layout)
    check_ports(layout, cells, failures)
    check_spares(layout, cells, failures, used)
    check_scan(layout, cells, failures)
    return failures


def used_spares(text):
    """Spares named by a metal-only change's table, or a problem: bits that
    trade flops name the flop that they take in the spare column, and are
    no spare"""
    rows = [row for row in text.splitlines() if row.strip()]
    header = rows[0].split("\t") if rows else []
    if "spare" not in header or "kind" not in header:
        return set(), "no spare and kind columns"
    column, kind = header.index("spare"), header.index("kind")
    table = [row.split("\t") for row in rows[1:]]
    if not table:
        return set(), "names no changed bit"
    for number, fields in enumerate(table, start=2):
        if len(fields) != len(header):
            return set(), f"line {number} has {len(fields)} fields, not {len(header)}"
    return {name for fields in table if fields[kind] != "flop" for name in fields[column].split("+")}, None


def main():
    parser = argparse.ArgumentParser(description="Hold a placed tpcc to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--reference-def", help="A0 layout whose pins a B0 layout must keep")
    parser.add_argument("--used-spares", help="table of a metal-only change, whose spare column names used spares "
                        "(or, for a bit that trades flops, the flop it takes)")
    args = parser.parse_args()

    used = set()
    if args.used_spares:
        used, problem = used_spares(Path(args.used_spares).read_text())
        if problem:
            sys.exit(f"check_floorplan: {args.used_spares}: {problem}")

    print(f"check_floorplan: {args.def_path}")
    plan = json.loads(Path(args.plan).read_text())
    failures = check(args.def_path, plan, read_config(args.config), read_lef(args.lef), args.reference_def, used)
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
