#!/usr/bin/env python3
# Pin comparison of the two steppings

import argparse
import json
import re
import sys
from pathlib import Path

SIDES = ("north", "south", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")
IGNORED_KEYWORDS = ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")

# DEF orientation as (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENTS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_points(args, name):
    points = []
    index = 0
    while index < len(args):
        if args[index] != "(":
            raise DefError(f"{name}: expected '(' but found '{args[index]}'")
        if index + 3 >= len(args) or args[index + 3] != ")":
            raise DefError(f"{name}: a point is not closed")
        try:
            points.append((int(args[index + 1]), int(args[index + 2])))
        except ValueError:
            raise DefError(f"{name}: point ( {args[index + 1]} {args[index + 2]} ) is not in whole units")
        index += 4
    return points


def read_shape(keyword, args, name):
    if not args:
        raise DefError(f"{name}: {keyword} without a layer")
    layer = args[0]
    rest = args[1:]
    # Mask and spacing rules belong to the shape, so they are kept for the comparison
    rules = []
    while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        if len(rest) < 2:
            raise DefError(f"{name}: {rest[0]} without a value")
        rules.append(f"{rest[0]} {rest[1]}")
        rest = rest[2:]
    points = read_points(rest, name)
    if keyword == "LAYER" and len(points) != 2:
        raise DefError(f"{name}: LAYER {layer} has {len(points)} points, not 2")
    if keyword == "POLYGON" and len(points) < 3:
        raise DefError(f"{name}: POLYGON {layer} has {len(points)} points")
    if keyword == "LAYER":
        (x0, y0), (x1, y1) = points
        points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
    return {"kind": keyword, "layer": layer, "rules": rules, "points": points}


def read_pin(text):
    tokens = text.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"entry '{' '.join(tokens[:4])}' does not begin with '- name'")
    name = unescape(tokens[1])
    if len(tokens) > 2 and tokens[2] != "+":
        raise DefError(f"{name}: unexpected '{tokens[2]}' after the name")
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    pin = {"name": name, "net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    for group in groups:
        if not group:
            raise DefError(f"{name}: empty '+' statement")
        keyword, args = group[0], group[1:]
        if keyword == "NET":
            pin["net"] = unescape(args[0]) if args else None
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = args[0] if args else None
        elif keyword == "USE":
            pin["use"] = args[0] if args else None
        elif keyword in IGNORED_KEYWORDS or keyword.startswith("ANTENNA"):
            continue
        elif keyword == "PORT":
            port = {"shapes": [], "status": None, "location": None, "orient": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "status": None, "location": None, "orient": None}
                pin["ports"].append(port)
            if port["status"]:
                raise DefError(f"{name}: a shape follows the placement of its port")
            port["shapes"].append(read_shape(keyword, args, name))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or port["status"]:
                raise DefError(f"{name}: a placement without shapes of its own")
            if len(args) != 5:
                raise DefError(f"{name}: {keyword} should give ( x y ) and an orientation")
            location = read_points(args[:4], name)[0]
            if args[4] not in ORIENTS:
                raise DefError(f"{name}: unknown orientation {args[4]}")
            port.update(status=keyword, location=location, orient=args[4])
        elif keyword == "VIA":
            raise DefError(f"{name}: via ports are not compared")
        else:
            raise DefError(f"{name}: unknown statement '+ {keyword}'")
    if not pin["ports"]:
        raise DefError(f"{name}: no shapes, so the pin is not placed")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise DefError(f"{name}: a port without shapes")
        if not port["status"]:
            raise DefError(f"{name}: a port that is not placed")
    return pin


def read_die(text):
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not match:
        raise DefError("no DIEAREA")
    points = read_points(match.group(1).split(), "DIEAREA")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise DefError(f"DIEAREA {match.group(1).strip()} is not a rectangle")
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")
    die = read_die(text)
    head = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    if not head:
        raise DefError("no PINS section")
    end = text.find("\nEND PINS", head.end())
    if end < 0:
        raise DefError("the PINS section has no END PINS")
    body = text[head.end():end]

    # Parse every entry and keep the failures
    pins = {}
    errors = []
    unparsed = set()
    entries = [entry for entry in body.split(";") if entry.strip()]
    for entry in entries:
        try:
            pin = read_pin(entry)
        except DefError as error:
            errors.append(str(error))
            tokens = entry.split()
            if len(tokens) > 1 and tokens[0] == "-":
                unparsed.add(unescape(tokens[1]))
            continue
        if pin["name"] in pins:
            errors.append(f"{pin['name']}: listed twice")
            continue
        pins[pin["name"]] = pin
    if len(entries) != int(head.group(1)):
        errors.append(f"PINS declares {head.group(1)} entries but holds {len(entries)}")
    return {"units": int(units.group(1)), "die": die, "pins": pins, "errors": errors, "unparsed": unparsed}


def bounding_box(pin):
    xs = []
    ys = []
    for port in pin["ports"]:
        a, b, c, d = ORIENTS[port["orient"]]
        px, py = port["location"]
        for shape in port["shapes"]:
            for x, y in shape["points"]:
                xs.append(px + a * x + b * y)
                ys.append(py + c * x + d * y)
    return (min(xs), min(ys), max(xs), max(ys))


def edges(pin, die):
    box = bounding_box(pin)
    touched = []
    if box[3] >= die[3]:
        touched.append("north")
    if box[1] <= die[1]:
        touched.append("south")
    if box[0] <= die[0]:
        touched.append("west")
    if box[2] >= die[2]:
        touched.append("east")
    return touched


def outside(pin, die):
    box = bounding_box(pin)
    return box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]


def side_of(pin, die):
    touched = edges(pin, die)
    if not touched:
        return "none"
    if len(touched) > 1:
        return "corner"
    return touched[0]


def um(value, scale):
    return f"{value / scale:.{len(str(scale))}f}".rstrip("0").rstrip(".")


def shape_key(shape):
    return (shape["kind"], shape["layer"], tuple(shape["rules"]), tuple(shape["points"]))


def shape_text(shape, scale):
    points = " ".join(f"( {um(x, scale)} {um(y, scale)} )" for x, y in shape["points"])
    return " ".join([shape["kind"], shape["layer"]] + shape["rules"] + [points])


def compare_port(a0, b0, index, shift, scale):
    misses = []
    label = f"port {index + 1}: " if index else ""
    layers_a0 = sorted({shape["layer"] for shape in a0["shapes"]})
    layers_b0 = sorted({shape["layer"] for shape in b0["shapes"]})
    if layers_a0 != layers_b0:
        misses.append(f"{label}layer {', '.join(layers_b0)}, A0 has {', '.join(layers_a0)}")
    shapes_a0 = sorted(a0["shapes"], key=shape_key)
    shapes_b0 = sorted(b0["shapes"], key=shape_key)
    if [shape_key(shape) for shape in shapes_a0] != [shape_key(shape) for shape in shapes_b0]:
        text_a0 = "; ".join(shape_text(shape, scale) for shape in shapes_a0)
        text_b0 = "; ".join(shape_text(shape, scale) for shape in shapes_b0)
        misses.append(f"{label}shape {text_b0}, A0 has {text_a0}")
    if a0["orient"] != b0["orient"]:
        misses.append(f"{label}orientation {b0['orient']}, A0 has {a0['orient']}")
    (x_a0, y_a0), (x_b0, y_b0) = a0["location"], b0["location"]
    if y_b0 != y_a0:
        misses.append(f"{label}y {um(y_b0, scale)} um, A0 has {um(y_a0, scale)} um")
    if x_b0 != x_a0 - shift:
        wanted = "A0's x less the strip" if shift else "A0's x"
        misses.append(f"{label}x {um(x_b0, scale)} um, expected {um(x_a0 - shift, scale)} um ({wanted})")
    return misses


def along_edge(pins, names):
    # South to north along the east edge, by the centre of each pin's box
    def key(name):
        box = bounding_box(pins[name])
        return (box[1] + box[3], box[0] + box[2], name)
    return sorted(names, key=key)


def compare(a0, b0, expected_strip_um=None):
    scale = a0["units"]
    general = []
    for stepping, layout in (("A0", a0), ("B0", b0)):
        general += [f"{stepping} PINS: {error}" for error in layout["errors"]]

    # Check the outline and the strip
    if a0["units"] != b0["units"]:
        general.append(f"units: B0 has {b0['units']} per micron, A0 has {a0['units']}")
    die_a0, die_b0 = a0["die"], b0["die"]
    strip = die_a0[2] - die_b0[2]
    if (die_b0[0], die_b0[1], die_b0[3]) != (die_a0[0], die_a0[1], die_a0[3]):
        box_a0 = " ".join(um(value, scale) for value in die_a0)
        box_b0 = " ".join(um(value, scale) for value in die_b0)
        general.append(f"die: B0 ( {box_b0} ) um is not A0's ( {box_a0} ) um narrowed at the east edge")
    if strip <= 0:
        general.append(f"die: B0 is not narrower than A0 (strip {strip / scale:.3f} um)")
    if expected_strip_um is not None and strip != round(expected_strip_um * scale):
        general.append(f"strip: {strip / scale:.3f} um from the die areas, expected {expected_strip_um:.3f} um")

    # Classify the A0 pins by the edge they touch
    sides = {}
    excluded = []
    for name, pin in a0["pins"].items():
        side = side_of(pin, die_a0)
        if side == "none" and pin["use"] in SUPPLY_USES:
            excluded.append(name)
            continue
        sides[name] = side

    # Compare the pin sets
    misses = {}
    for name in sorted(set(b0["pins"]) - set(a0["pins"]) - a0["unparsed"]):
        general.append(f"pins: B0 has {name}, which A0 lacks")
    for name in sorted(excluded):
        if name not in b0["pins"] and name not in b0["unparsed"]:
            general.append(f"pins: B0 lacks the supply pin {name}")
        elif name in b0["pins"] and b0["pins"][name]["use"] != a0["pins"][name]["use"]:
            general.append(f"pins: supply pin {name} is USE {b0['pins'][name]['use']} in B0, "
                           f"{a0['pins'][name]['use']} in A0")

    # Check each pin against its edge's rule
    for name, side in sides.items():
        found = []
        pin_a0 = a0["pins"][name]
        if side == "none":
            found.append("touches no die edge in A0")
        elif side == "corner":
            found.append(f"touches the {' and '.join(edges(pin_a0, die_a0))} edges in A0")
        if outside(pin_a0, die_a0):
            found.append("lies partly outside the A0 die")
        if name in b0["unparsed"]:
            found.append("its B0 entry could not be parsed")
        elif name not in b0["pins"]:
            found.append("missing in B0")
        else:
            pin_b0 = b0["pins"][name]
            shift = strip if side == "east" else 0
            if len(pin_b0["ports"]) != len(pin_a0["ports"]):
                found.append(f"{len(pin_b0['ports'])} ports, A0 has {len(pin_a0['ports'])}")
            for index, (port_a0, port_b0) in enumerate(zip(pin_a0["ports"], pin_b0["ports"])):
                found += compare_port(port_a0, port_b0, index, shift, scale)
            side_b0 = side_of(pin_b0, die_b0)
            if side_b0 != side and side in SIDES:
                found.append(f"lies on the {side_b0} edge in B0, not the {side}")
            if outside(pin_b0, die_b0):
                found.append("lies partly outside the B0 die")
        if found:
            misses[name] = found

    # Check the order along the east edge
    east_a0 = along_edge(a0["pins"], [name for name, side in sides.items() if side == "east"])
    east_b0 = along_edge(b0["pins"], [name for name in east_a0 if name in b0["pins"]])
    kept = [name for name in east_a0 if name in b0["pins"]]
    for position, (wanted, placed) in enumerate(zip(kept, east_b0)):
        if wanted != placed:
            misses.setdefault(placed, []).append(
                f"east order: position {position + 1} from the south holds {placed}, A0 has {wanted} there")

    # Count the misses by side
    rows = {}
    for side in SIDES + ("corner", "none"):
        names = [name for name, pin_side in sides.items() if pin_side == side]
        if names or side in SIDES:
            rows[side] = {"pins": len(names), "misses": sum(1 for name in names if name in misses)}
    return {
        "strip_um": strip / scale,
        "expected_strip_um": expected_strip_um,
        "pins_a0": len(a0["pins"]) + len(a0["unparsed"]),
        "pins_b0": len(b0["pins"]) + len(b0["unparsed"]),
        "sides": rows,
        "side_of": sides,
        "excluded": sorted(excluded),
        "misses": {name: misses[name] for name in sorted(misses)},
        "general": general,
        "unparsed": bool(a0["errors"] or b0["errors"]),
    }


def report_lines(result):
    lines = ["side     pins  misses"]
    for side, row in result["sides"].items():
        lines.append(f"{side:<7} {row['pins']:>5} {row['misses']:>7}")
    checked = sum(row["pins"] for row in result["sides"].values())
    missed = sum(row["misses"] for row in result["sides"].values())
    lines.append(f"{'total':<7} {checked:>5} {missed:>7}")
    for problem in result["general"]:
        lines.append(f"MISS {problem}")
    for name, found in result["misses"].items():
        side = result["side_of"].get(name, "?")
        for problem in found:
            lines.append(f"MISS {side} {name}: {problem}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of the A0 and B0 final DEFs.")
    parser.add_argument("a0_def", type=Path)
    parser.add_argument("b0_def", type=Path)
    parser.add_argument("--strip-um", type=float, help="expected width of the strip taken from the east edge")
    parser.add_argument("--report", type=Path, help="report file, JSON when it ends in .json")
    args = parser.parse_args()

    layouts = {}
    for stepping, path in (("A0", args.a0_def), ("B0", args.b0_def)):
        print(f"compare_pins: reading {stepping} {path}", flush=True)
        try:
            layouts[stepping] = read_def(path)
        except (OSError, UnicodeDecodeError, DefError) as error:
            print(f"compare_pins: FAIL cannot read {stepping} {path}: {error}")
            return 2
        layout = layouts[stepping]
        die = layout["die"]
        print(f"compare_pins: {stepping} has {len(layout['pins'])} pins parsed, {len(layout['errors'])} errors, "
              f"die {(die[2] - die[0]) / layout['units']:.3f} x {(die[3] - die[1]) / layout['units']:.3f} um")

    result = compare(layouts["A0"], layouts["B0"], args.strip_um)
    expected = f", expected {args.strip_um:.3f} um" if args.strip_um is not None else ""
    print(f"compare_pins: strip {result['strip_um']:.3f} um from the die areas{expected}")
    if result["excluded"]:
        print(f"compare_pins: supply pins {', '.join(result['excluded'])} touch no die edge, so no edge rule "
              "covers them and they are compared by name and use only (the power grid's straps, which follow "
              "the core width)")
    lines = report_lines(result)
    for line in lines:
        print(f"compare_pins: {line}")

    checked = sum(row["pins"] for row in result["sides"].values())
    missed = len(result["misses"]) + len(result["general"])
    if missed:
        verdict = (f"FAIL {len(result['misses'])} of {checked} pins missed, "
                   f"{len(result['general'])} outline or file checks missed")
    else:
        verdict = f"PASS {checked} pins checked, {len(result['excluded'])} supply pins by name only"
    print(f"compare_pins: {verdict}")

    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        if args.report.suffix == ".json":
            record = {key: value for key, value in result.items() if key != "side_of"}
            record.update(a0_def=str(args.a0_def), b0_def=str(args.b0_def), verdict=verdict)
            args.report.write_text(json.dumps(record, indent=1) + "\n")
        else:
            args.report.write_text("\n".join(lines + [verdict]) + "\n")
        print(f"compare_pins: report in {args.report}")
    if result["unparsed"]:
        return 2
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
