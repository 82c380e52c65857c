#!/usr/bin/env python3
# Pin tables from a final DEF

import argparse
import os
import re
import sys
from pathlib import Path

SIDES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "ANALOG", "RESET", "SCAN", "TIEOFF"}
SUPPLY_USES = {"POWER", "GROUND"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

# Orientation of a pin's shapes about its placement point, as in the DEF standard
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

TOKEN = re.compile(r"[()]|;|[^\s();]+")


class DefError(Exception):
    pass


def log(text):
    print(f"pin_table: {text}", flush=True)


def integer(token, what):
    if not re.fullmatch(r"-?\d+", token or ""):
        raise DefError(f"{what}: '{token}' is not an integer")
    return int(token)


def unescape(name):
    return name.replace("\\", "")


# Header and PINS section

def read_sections(path):
    header = {}
    body = []
    declared = None
    inside = False
    ended = False
    with open(path, encoding="ascii") as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if inside:
                if re.fullmatch(r"END\s+PINS", text):
                    ended = True
                    break
                body.append(text)
                continue
            words = text.split()
            if words[0] == "PINS":
                if len(words) != 3 or words[2] != ";":
                    raise DefError(f"line {number}: cannot read '{text}'")
                declared = integer(words[1], f"line {number}, pin count")
                inside = True
            elif words[0] in ("DESIGN", "UNITS", "DIEAREA", "BUSBITCHARS") and words[0] not in header:
                header[words[0]] = (number, text)
    if declared is None:
        raise DefError("no PINS section")
    if not ended:
        raise DefError("the PINS section has no END PINS")
    return header, declared, " ".join(body)


def read_header(header):
    for key in ("DESIGN", "UNITS", "DIEAREA"):
        if key not in header:
            raise DefError(f"no {key} line before the PINS section")
    number, text = header["UNITS"]
    match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not match or int(match.group(1)) == 0:
        raise DefError(f"line {number}: cannot read '{text}'")
    units = int(match.group(1))
    number, text = header["DIEAREA"]
    match = re.fullmatch(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not match:
        raise DefError(f"line {number}: the die is not a rectangle of two points: '{text}'")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if die[0] == die[2] or die[1] == die[3]:
        raise DefError(f"line {number}: the die has no area")
    number, text = header["DESIGN"]
    match = re.fullmatch(r"DESIGN\s+(\S+)\s*;", text)
    if not match:
        raise DefError(f"line {number}: cannot read '{text}'")
    design = match.group(1)
    brackets = "[]"
    if "BUSBITCHARS" in header:
        number, text = header["BUSBITCHARS"]
        match = re.fullmatch(r'BUSBITCHARS\s+"(.)(.)"\s*;', text)
        if not match:
            raise DefError(f"line {number}: cannot read '{text}'")
        brackets = match.group(1) + match.group(2)
    return design, units, die, brackets


# Pin entries

def take_point(tokens, at, what):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise DefError(f"{what}: expected '( x y )'")
    return (integer(tokens[at + 1], what), integer(tokens[at + 2], what)), at + 4


def read_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"entry '{' '.join(tokens[:6])}' does not start with '- name'")
    name = unescape(tokens[1])
    pin = {"name": name, "net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"pin {name}: unexpected '{tokens[at]}'")
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if keyword == "NET":
            pin["net"] = unescape(tokens[at]) if at < len(tokens) else None
            if not pin["net"] or pin["net"] in "+-":
                raise DefError(f"pin {name}: NET has no name")
            at += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            value = tokens[at] if at < len(tokens) else ""
            if value not in DIRECTIONS:
                raise DefError(f"pin {name}: unknown direction '{value}'")
            pin["direction"] = value
            at += 1
        elif keyword == "USE":
            value = tokens[at] if at < len(tokens) else ""
            if value not in USES:
                raise DefError(f"pin {name}: unknown use '{value}'")
            pin["use"] = value
            at += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[at] if at < len(tokens) else ""
            if not re.fullmatch(r"\w+", layer):
                raise DefError(f"pin {name}: LAYER has no name")
            first, at = take_point(tokens, at + 1, f"pin {name}, layer {layer}")
            second, at = take_point(tokens, at, f"pin {name}, layer {layer}")
            port["shapes"].append((layer, first, second))
        elif keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if port["place"] is not None:
                raise DefError(f"pin {name}: a port is placed twice")
            point, at = take_point(tokens, at, f"pin {name}, {keyword}")
            orient = tokens[at] if at < len(tokens) else ""
            if orient not in ORIENTATIONS:
                raise DefError(f"pin {name}: unknown orientation '{orient}'")
            port["place"] = (point, orient)
            at += 1
        else:
            raise DefError(f"pin {name}: cannot read '+ {keyword}'")
    if pin["net"] is None:
        raise DefError(f"pin {name}: no NET")
    if pin["direction"] is None:
        raise DefError(f"pin {name}: no DIRECTION")
    if not pin["ports"]:
        raise DefError(f"pin {name}: no shape")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise DefError(f"pin {name}: a port has no shape")
        if port["place"] is None:
            raise DefError(f"pin {name}: a port is not placed")
    return pin


def absolute_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        (px, py), orient = port["place"]
        turn = ORIENTATIONS[orient]
        for layer, first, second in port["shapes"]:
            ax, ay = turn(*first)
            bx, by = turn(*second)
            shapes.append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
    return shapes


def read_pins(text, declared):
    tokens = TOKEN.findall(text)
    entries = []
    current = []
    for token in tokens:
        if token == ";":
            if not current:
                raise DefError("an empty entry in the PINS section")
            entries.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f"the last entry of the PINS section has no ';': '{' '.join(current[:6])}'")
    pins = [read_pin(entry) for entry in entries]
    if len(pins) != declared:
        raise DefError(f"the PINS section declares {declared} pins and holds {len(pins)}")
    names = [pin["name"] for pin in pins]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise DefError(f"pins named twice: {', '.join(repeated)}")
    return pins


# Sides and buses

def edge_side(name, box, die):
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
        raise DefError(f"pin {name} reaches outside the die")
    touched = [side for side, hit in (("west", box[0] == die[0]), ("north", box[3] == die[3]),
                                      ("east", box[2] == die[2]), ("south", box[1] == die[1])) if hit]
    if len(touched) != 1:
        raise DefError(f"pin {name} touches {'no' if not touched else ' and '.join(touched)} die edge"
                       f"{'' if len(touched) < 2 else 's'}")
    return touched[0]


def signal_entry(pin, die):
    shapes = absolute_shapes(pin)
    if len(shapes) != 1:
        raise DefError(f"signal pin {pin['name']} has {len(shapes)} shapes; the table takes one")
    layer, box = shapes[0]
    side = edge_side(pin["name"], box, die)
    # Centres stay doubled, in DEF units, so that pitches compare as exact integers.
    centre = (box[0] + box[2], box[1] + box[3])
    along, across = (centre[0], centre[1]) if side in ("north", "south") else (centre[1], centre[0])
    return {"name": pin["name"], "direction": DIRECTIONS[pin["direction"]], "side": side, "layer": layer,
            "centre2": centre, "along2": along, "across2": across, "size": (box[2] - box[0], box[3] - box[1])}


def fold_reason(members, others):
    # Return why a bus must stay one row a pin, or None when it folds
    indices = [index for index, _ in members]
    if indices != list(range(indices[0], indices[0] + len(indices))):
        return "its bits are not contiguous"
    pins = [pin for _, pin in members]
    for key in ("direction", "side", "layer", "size", "across2"):
        if len({pin[key] for pin in pins}) != 1:
            return f"its {key.rstrip('2')} varies"
    steps = {second["along2"] - first["along2"] for first, second in zip(pins, pins[1:])}
    if len(steps) != 1 or 0 in steps:
        return "its pitch varies"
    low = min(pin["along2"] for pin in pins)
    high = max(pin["along2"] for pin in pins)
    inside = [pin["name"] for pin in others if pin["side"] == pins[0]["side"] and low < pin["along2"] < high]
    if inside:
        return f"{inside[0]} lies between its bits"
    return None


def signal_rows(entries, brackets):
    pattern = re.compile(rf"^(.+){re.escape(brackets[0])}(\d+){re.escape(brackets[1])}$")
    buses = {}
    for entry in entries:
        match = pattern.match(entry["name"])
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), entry))
    rows = []
    folded = set()
    for base, members in sorted(buses.items()):
        if len(members) < 2:
            continue
        members.sort(key=lambda member: member[0])
        names = {pin["name"] for _, pin in members}
        reason = fold_reason(members, [entry for entry in entries if entry["name"] not in names])
        if reason:
            log(f"bus {base} stays one row a pin: {reason}")
            continue
        first, last = members[0][1], members[-1][1]
        label = f"{base}{brackets[0]}{members[0][0]}:{members[-1][0]}{brackets[1]}"
        log(f"bus {label} folds: {len(members)} pins at a uniform pitch")
        rows.append({"name": label, "direction": first["direction"], "side": first["side"],
                     "layer": first["layer"], "first": first, "last": last,
                     "pitch2": abs(last["along2"] - first["along2"]) // (len(members) - 1),
                     "order": min(first["along2"], last["along2"])})
        folded |= names
    for entry in entries:
        if entry["name"] not in folded:
            rows.append({"name": entry["name"], "direction": entry["direction"], "side": entry["side"],
                         "layer": entry["layer"], "first": entry, "last": None, "pitch2": None,
                         "order": entry["along2"]})
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["order"], row["name"]))
    return rows


def supply_rows(pin):
    # One row for a set of straps of equal width and extent at a uniform pitch, else one row a shape
    shapes = absolute_shapes(pin)
    rows = []
    for layer in sorted({layer for layer, _ in shapes}):
        boxes = sorted(box for shape_layer, box in shapes if shape_layer == layer)
        horizontal = [box[2] - box[0] >= box[3] - box[1] for box in boxes]
        if all(horizontal):
            spans = {(box[0], box[2], box[3] - box[1]) for box in boxes}
            centres = sorted(box[1] + box[3] for box in boxes)
            axis = "y"
        elif not any(horizontal):
            spans = {(box[1], box[3], box[2] - box[0]) for box in boxes}
            centres = sorted(box[0] + box[2] for box in boxes)
            axis = "x"
        else:
            spans, centres, axis = set(), [], None
        steps = {second - first for first, second in zip(centres, centres[1:])}
        if axis and len(spans) == 1 and len(steps) <= 1 and 0 not in steps:
            start, end, width = spans.pop()
            rows.append({"layer": layer, "count": len(boxes), "axis": axis, "width": width, "span": (start, end),
                         "centres2": (centres[0], centres[-1]), "pitch2": steps.pop() if steps else None})
            continue
        log(f"supply {pin['name']} on {layer} stays one row a shape")
        for box in boxes:
            wide = box[2] - box[0] >= box[3] - box[1]
            rows.append({"layer": layer, "count": 1, "axis": "y" if wide else "x",
                         "width": box[3] - box[1] if wide else box[2] - box[0],
                         "span": (box[0], box[2]) if wide else (box[1], box[3]),
                         "centres2": ((box[1] + box[3]),) * 2 if wide else ((box[0] + box[2]),) * 2,
                         "pitch2": None})
    return rows


# Text

def micron(value, units, doubled=False, grouped=False):
    number = value / (2 * units if doubled else units)
    text = f"{number:,.3f}" if grouped else f"{number:.3f}"
    return text[:-1] if text.endswith("0") else text


def point(entry, units):
    return f"({micron(entry['centre2'][0], units, True)}, {micron(entry['centre2'][1], units, True)})"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}" if cell else f"   {'*' if index == 0 else ' '} -")
    return lines


def write_rst(out, source, label, design, units, die, rows, supplies, sizes):
    width = micron(die[2] - die[0], units, grouped=True)
    height = micron(die[3] - die[1], units, grouped=True)
    signal_count = sum(1 if row["last"] is None else 0 for row in rows)
    lines = [
        f".. Generated by flow/pin_table.py from {source}; do not edit.",
        "",
        f"Generated by ``flow/pin_table.py`` from ``{source}`` (design ``{design}``, die {width} x {height} um, "
        f"origin at its south-west corner).",
        "",
    ]
    body = []
    for row in rows:
        if row["last"] is None:
            location, pitch = point(row["first"], units), ""
        else:
            location = f"{point(row['first'], units)} to {point(row['last'], units)}"
            pitch = micron(row["pitch2"], units, True)
        body.append([f"``{row['name']}``", row["direction"], row["side"], row["layer"], location, pitch])
    lines += list_table(f"Signal pins of {label}", ["Pin", "Direction", "Side", "Layer", "Location (um)",
                                                    "Pitch (um)"], body, [22, 10, 8, 8, 40, 10])
    shapes = [f"{micron(w, units)} x {micron(h, units)} um on {layer} ({count} pins)"
              for (layer, w, h), count in sorted(sizes.items())]
    shape_text = shapes[0] if len(shapes) == 1 else ", ".join(shapes[:-1]) + " and " + shapes[-1]
    lines += [
        "",
        f"Each location is the centre of the pin shape, and every shape touches the die edge of its side. "
        f"The shapes are {shape_text}. A bus in one row has its lowest bit at the first location and a "
        f"uniform pitch, with no other pin between its bits.",
        "",
    ]
    body = []
    for name, direction, row in supplies:
        other = "x" if row["axis"] == "y" else "y"
        centres = (micron(row["centres2"][0], units, True) if row["count"] == 1 else
                   f"{micron(row['centres2'][0], units, True)} to {micron(row['centres2'][1], units, True)}")
        body.append([f"``{name}``", direction, row["layer"], f"{row['count']}", micron(row["width"], units),
                     f"{other} {micron(row['span'][0], units)} to {micron(row['span'][1], units)}",
                     f"{row['axis']} {centres}",
                     micron(row["pitch2"], units, True) if row["pitch2"] else ""])
    if body:
        lines += list_table(f"Supply pins of {label}", ["Net", "Direction", "Layer", "Straps", "Width (um)",
                                                        "Extent (um)", "Centres (um)", "Pitch (um)"], body)
        lines.append("")
    temporary = out.with_name(out.name + ".tmp")
    temporary.write_text("\n".join(lines))
    os.replace(temporary, out)
    return signal_count


def shown_path(path):
    root = Path(__file__).resolve().parents[1]
    try:
        return str(path.absolute().relative_to(root))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a final DEF as reStructuredText.")
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--stepping", help="label of the tables; default: the DEF's folder name")
    args = parser.parse_args()

    label = args.stepping or args.def_path.absolute().parent.name
    log(f"reading {args.def_path}")
    try:
        header, declared, text = read_sections(args.def_path)
        design, units, die, brackets = read_header(header)
        pins = read_pins(text, declared)
        log(f"design {design}, {len(pins)} pins")

        # Signal pins by edge, supply pins by strap
        entries = []
        supplies = []
        for pin in pins:
            if pin["use"] in SUPPLY_USES:
                for row in supply_rows(pin):
                    supplies.append((pin["name"], DIRECTIONS[pin["direction"]], row))
            else:
                entries.append(signal_entry(pin, die))
        if not entries:
            raise DefError("no signal pins")
        rows = signal_rows(entries, brackets)
    except (DefError, OSError, UnicodeDecodeError, IndexError) as error:
        log(f"FAIL {args.def_path}: {error}")
        return 1

    sizes = {}
    for entry in entries:
        key = (entry["layer"], *entry["size"])
        sizes[key] = sizes.get(key, 0) + 1
    for side in SIDES:
        count = sum(1 for entry in entries if entry["side"] == side)
        log(f"{side} edge: {count} signal pins")
    for name, _, row in supplies:
        log(f"supply {name}: {row['count']} {row['layer']} straps")
    write_rst(args.out, shown_path(args.def_path), label, design, units, die, rows, supplies, sizes)
    log(f"wrote {args.out}: {len(rows)} signal rows for {len(entries)} pins, {len(supplies)} supply rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
