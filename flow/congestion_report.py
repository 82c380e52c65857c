#!/usr/bin/env python3
# Global route overflow by floorplan zone

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

DIRECTIONS = {"Horizontal": "horizontal", "Vertical": "vertical"}
REPORT_LINES = [
    ("type", re.compile(r"^violation type: (Horizontal|Vertical) congestion$")),
    ("srcs", re.compile(r"^\tsrcs:( .*)?$")),
    ("comment", re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")),
    ("bbox", re.compile(r"^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+$")),
]
TABLE_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)$")


class ReportError(Exception):
    pass


def near(a, b, tolerance=0.005):
    return abs(a - b) <= tolerance


# Readers of the router's files

def read_gcells(path):
    grid = {"layers": [], "capacity": {}, "usage": {}}
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            raise ReportError(f"{path}:{number}: empty line")
        key = fields[0]
        if key == "design":
            grid["design"] = fields[1]
        elif key in ("die", "core"):
            grid[key] = [float(value) for value in fields[1:5]]
        elif key in ("grid_x", "grid_y"):
            grid[key] = np.array([float(value) for value in fields[1:]])
        elif key == "layer":
            grid["layers"].append((fields[1], fields[2], float(fields[3])))
        elif key == "gcell" and len(fields) == 6:
            cells.append(fields[1:])
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:80]}")
    for name in ("die", "core", "grid_x", "grid_y"):
        if name not in grid:
            raise ReportError(f"{path}: no {name} line")
    if not grid["layers"]:
        raise ReportError(f"{path}: no routing layers")
    shape = (len(grid["grid_x"]), len(grid["grid_y"]))
    # Edges of the GCells, the last closed by the die
    grid["x_edges"] = np.append(grid["grid_x"], grid["die"][2])
    grid["y_edges"] = np.append(grid["grid_y"], grid["die"][3])
    for name, _, _ in grid["layers"]:
        grid["capacity"][name] = np.full(shape, np.nan)
        grid["usage"][name] = np.full(shape, np.nan)
    for name, i, j, capacity, usage in cells:
        if name not in grid["capacity"]:
            raise ReportError(f"{path}: GCell on unlisted layer {name}")
        grid["capacity"][name][int(i), int(j)] = float(capacity)
        grid["usage"][name][int(i), int(j)] = float(usage)
    grid["has_use"] = bool(cells)
    if cells:
        for name in grid["capacity"]:
            if np.isnan(grid["capacity"][name]).any():
                raise ReportError(f"{path}: GCells missing on {name}")
    return grid


def read_router_table(path):
    # The last final congestion report of the log
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise ReportError(f"{path}: no final congestion report")
    table = {}
    for line in lines[starts[-1] + 1:]:
        match = TABLE_ROW.match(line.strip())
        if match:
            name, resource, demand, _, _, _, overflow = match.groups()
            table[name] = {"resource": int(resource), "demand": int(demand), "overflow": int(overflow)}
            if name == "Total":
                return table
    raise ReportError(f"{path}: the final congestion report has no Total line")


def read_report(path, grid):
    # Every line must be the next of the four of a marker
    markers = {}
    fields = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        name, pattern = REPORT_LINES[len(fields)]
        match = pattern.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:80]}")
        fields[name] = match.groups()
        if len(fields) < len(REPORT_LINES):
            continue
        direction = DIRECTIONS[fields["type"][0]]
        capacity, usage, overflow = (int(value) for value in fields["comment"])
        x0, y0, x1, y1 = (float(value) for value in fields["bbox"])
        fields = {}
        i = int(np.argmin(np.abs(grid["x_edges"] - x0)))
        j = int(np.argmin(np.abs(grid["y_edges"] - y0)))
        if not (i + 1 < len(grid["x_edges"]) and j + 1 < len(grid["y_edges"]) and near(grid["x_edges"][i], x0)
                and near(grid["y_edges"][j], y0) and near(grid["x_edges"][i + 1], x1)
                and near(grid["y_edges"][j + 1], y1)):
            raise ReportError(f"{path}:{number}: marker box {x0} {y0} {x1} {y1} is not a GCell")
        if (direction, i, j) in markers:
            raise ReportError(f"{path}:{number}: second marker for {direction} GCell {i} {j}")
        markers[(direction, i, j)] = (capacity, usage, overflow)
    if fields:
        raise ReportError(f"{path}: the last marker is cut short")
    return markers


def read_macros(path):
    macros = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "macro" and len(fields) == 7:
            macros[fields[1]] = {"orient": fields[2], "box": [float(value) for value in fields[3:7]], "pins": []}
        elif fields and fields[0] == "pin" and len(fields) == 7 and fields[1] in macros:
            macros[fields[1]]["pins"].append((fields[2], [float(value) for value in fields[3:7]]))
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not macros:
        raise ReportError(f"{path}: no macros")
    return macros


def read_wires(path, grid):
    shape = (len(grid["grid_x"]), len(grid["grid_y"]))
    wires = {name: np.zeros(shape) for name, _, _ in grid["layers"]}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "design":
            continue
        if len(fields) != 5 or fields[0] != "wire":
            raise ReportError(f"{path}:{number}: unparsed line: {line[:80]}")
        name, i, j, length = fields[1], int(fields[2]), int(fields[3]), float(fields[4])
        if name not in wires:
            # Wires off the routing layers of the global route (li1 in cells)
            wires[name] = np.zeros(shape)
        wires[name][i, j] += length
    return wires


# Zones of the floorplan

def bank_of(name):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else name


def edge_roles(macro):
    # Name each edge by the pins that sit nearest to it
    x0, y0, x1, y1 = macro["box"]
    counts = {edge: {} for edge in ("north", "south", "west", "east")}
    for pin, (px0, py0, px1, py1) in macro["pins"]:
        x, y = (px0 + px1) / 2, (py0 + py1) / 2
        distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(distances, key=distances.get)
        base = re.sub(r"\[.*", "", pin)
        counts[edge][base] = counts[edge].get(base, 0) + 1
    roles = {}
    for edge, bases in counts.items():
        if bases.get("din0", 0) + bases.get("wmask0", 0) > 0:
            roles[edge] = "write"
        elif bases.get("dout1", 0) > 0:
            roles[edge] = "read"
        else:
            roles[edge] = "side"
    return roles, counts


def build_zones(plan, macros, grid, band):
    # A GCell belongs to the first zone that holds its middle, so the order
    # of the zones matters. Each zone has a group for the summary.
    zones = []

    def add(group, name, box):
        zones.append({"group": group, "name": name, "box": box})

    boxes = {name: macro["box"] for name, macro in macros.items()}
    plan_boxes = {}
    width, height = plan["macro_size_um"]
    for macro in plan["macros"]:
        x, y = macro["x"], macro["y"]
        plan_boxes[macro["bank"]] = [x, y, x + width, y + height]
    for name, box in boxes.items():
        bank = bank_of(name)
        if bank not in plan_boxes or not all(near(a, b, 0.01) for a, b in zip(box, plan_boxes[bank])):
            raise ReportError(f"macro {name} at {box} is not where the floorplan puts bank {bank}")
    if len(boxes) != len(plan_boxes):
        raise ReportError(f"{len(boxes)} macros in the database, {len(plan_boxes)} in the floorplan")

    columns = sorted({round(box[0], 3) for box in boxes.values()})
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    array = [min(b[0] for b in boxes.values()), min(b[1] for b in boxes.values()),
             max(b[2] for b in boxes.values()), max(b[3] for b in boxes.values())]
    column_channels = []
    for left, right in zip(columns, columns[1:]):
        west = max(b[2] for b in boxes.values() if near(b[0], left, 0.01))
        column_channels.append((west, right))
    row_channels = []
    for lower, upper in zip(rows, rows[1:]):
        south = max(b[3] for b in boxes.values() if near(b[1], lower, 0.01))
        row_channels.append((south, upper))
    # Name the channels from the west and from the south
    column_names = ["west channel", "east channel"] if len(column_channels) == 2 else \
        [f"column channel {index}" for index in range(len(column_channels))]
    row_names = ["south channel", "north channel"] if len(row_channels) == 2 else \
        [f"row channel {index}" for index in range(len(row_channels))]

    # SRAM edges, over and beside, by the pins they carry
    edges_seen = {}
    for name, macro in sorted(macros.items(), key=lambda item: bank_of(item[0])):
        x0, y0, x1, y1 = macro["box"]
        roles, counts = edge_roles(macro)
        bank = bank_of(name)
        edges_seen[bank] = (roles, counts)
        spans = {"north": [x0, y1 - band, x1, y1 + band], "south": [x0, y0 - band, x1, y0 + band],
                 "west": [x0 - band, y0, x0 + band, y1], "east": [x1 - band, y0, x1 + band, y1]}
        for edge in ("north", "south", "west", "east"):
            add(f"SRAM {roles[edge]} edges", f"bank {bank} {edge} edge ({roles[edge]})", spans[edge])
    for name, box in sorted(boxes.items(), key=lambda item: bank_of(item[0])):
        add("over SRAMs", f"over bank {bank_of(name)}", box)

    # Channels and their crossings
    for (west, east), column in zip(column_channels, column_names):
        for (south, north), row in zip(row_channels, row_names):
            add("channel crossings", f"crossing of {column} and {row}", [west, south, east, north])
    for (west, east), column in zip(column_channels, column_names):
        add(column, column, [west, array[1], east, array[3]])
    for (south, north), row in zip(row_channels, row_names):
        add(row, row, [array[0], south, array[2], north])

    # Edges of the core beside the array
    core = grid["core"]
    add("north gap", "north gap", [core[0], array[3], array[2], core[3]])
    add("west margin", "west margin", [core[0], array[1], array[0], array[3]])

    # Standard-cell areas by unit region, the channel logic of u_win aside
    # A region east of the array and beside its east column is the east strip.
    east_column = [b for b in boxes.values() if near(b[0], columns[-1], 0.01)]
    beside = (min(b[1] for b in east_column), max(b[3] for b in east_column))
    for region, rects in plan["regions"].items():
        if region.startswith("u_win"):
            continue
        for index, rect in enumerate(rects):
            suffix = f" part {index + 1}" if len(rects) > 1 else ""
            if rect[0] >= array[2] - 0.01 and beside[0] <= (rect[1] + rect[3]) / 2 <= beside[1]:
                add("east strip", f"east strip ({region}{suffix})", rect)
            else:
                add(region, f"{region}{suffix}", rect)
    names = [zone["name"] for zone in zones]
    if len(set(names)) != len(names):
        raise ReportError("two zones of the same name")
    return zones, edges_seen


def assign_zones(zones, grid):
    nx, ny = len(grid["grid_x"]), len(grid["grid_y"])
    core = grid["core"]
    # GCells of the die margin count with the zone beside them
    xc = np.clip((grid["x_edges"][:-1] + grid["x_edges"][1:]) / 2, core[0] + 0.01, core[2] - 0.01)
    yc = np.clip((grid["y_edges"][:-1] + grid["y_edges"][1:]) / 2, core[1] + 0.01, core[3] - 0.01)
    xx, yy = np.meshgrid(xc, yc, indexing="ij")
    owner = np.full((nx, ny), -1)
    for index, zone in enumerate(zones):
        x0, y0, x1, y1 = zone["box"]
        inside = (owner < 0) & (xx >= x0) & (xx < x1) & (yy >= y0) & (yy < y1)
        owner[inside] = index
    zones.append({"group": "other", "name": "other", "box": None})
    owner[owner < 0] = len(zones) - 1
    return owner


# Tallies

def layer_overflow(grid):
    return {name: np.maximum(grid["usage"][name] - grid["capacity"][name], 0) for name, _, _ in grid["layers"]}


def marker_overflow(markers, grid):
    shape = (len(grid["grid_x"]), len(grid["grid_y"]))
    by_direction = {"horizontal": np.zeros(shape), "vertical": np.zeros(shape)}
    capacity = {"horizontal": np.zeros(shape), "vertical": np.zeros(shape)}
    usage = {"horizontal": np.zeros(shape), "vertical": np.zeros(shape)}
    for (direction, i, j), (cap, use, overflow) in markers.items():
        by_direction[direction][i, j] = overflow
        capacity[direction][i, j] = cap
        usage[direction][i, j] = use
    return by_direction, capacity, usage


def check_sums(grid, markers, table, overflow_by_layer, failures):
    by_direction, _, _ = marker_overflow(markers, grid)
    report_total = int(sum(value[2] for value in markers.values()))
    print(f"congestion_report: markers sum to {report_total}, the router reports {table['Total']['overflow']}")
    if report_total != table["Total"]["overflow"]:
        failures.append(f"the markers sum to {report_total}, not to the router's total {table['Total']['overflow']}")
    if overflow_by_layer is None:
        return
    for name, _, _ in grid["layers"]:
        layer_total = int(overflow_by_layer[name].sum())
        reported = table.get(name, {}).get("overflow")
        if layer_total != reported:
            failures.append(f"{name}: the GCells overflow by {layer_total}, the router reports {reported}")
    for direction in ("horizontal", "vertical"):
        layers = [name for name, layer_direction, _ in grid["layers"] if layer_direction == direction]
        from_layers = sum(overflow_by_layer[name] for name in layers)
        mismatched = int((from_layers != by_direction[direction]).sum())
        if mismatched:
            failures.append(f"{mismatched} {direction} GCells differ between the markers and the layers")


def tally(zones, owner, values):
    totals = {}
    for index, zone in enumerate(zones):
        mask = owner == index
        totals[zone["name"]] = {key: float(value[mask].sum()) for key, value in values.items()}
        totals[zone["name"]]["gcells"] = int(mask.sum())
    return totals


def group_totals(zones, totals):
    groups = {}
    for zone in zones:
        group = groups.setdefault(zone["group"], {})
        for key, value in totals[zone["name"]].items():
            group[key] = group.get(key, 0) + value
    return groups


def print_table(title, rows, columns, total_key=None):
    print(f"\n{title}")
    header = f"{'zone':44s}{'GCells':>8s}" + "".join(f"{column:>10s}" for column in columns)
    print(header + ("     share" if total_key else ""))
    grand = sum(values[total_key] for values in rows.values()) if total_key else 0
    for name, values in rows.items():
        cells = "".join(f"{values[column]:10.0f}" for column in columns)
        share = f"{100.0 * values[total_key] / grand:9.1f}%" if grand else ""
        print(f"{name:44s}{values['gcells']:8d}{cells}{share}")
    sums = {column: sum(values[column] for values in rows.values()) for column in columns}
    print(f"{'all zones':44s}{sum(v['gcells'] for v in rows.values()):8d}" +
          "".join(f"{sums[column]:10.0f}" for column in columns))
    return sums


# Heat map

FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
}


def draw_text(image, text, x, y, scale, colour):
    for character in text:
        for row, bits in enumerate(FONT[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 4 * scale


def colour_ramp(values, top):
    # White for none, then yellow through red to dark red at the top value
    stops = np.array([[255, 250, 205], [255, 200, 60], [230, 60, 30], [110, 0, 20]], dtype=float)
    share = np.clip(values / top, 0, 1) * (len(stops) - 1)
    low = np.floor(share).astype(int).clip(0, len(stops) - 2)
    fraction = (share - low)[..., None]
    colours = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    colours[values <= 0] = [255, 255, 255]
    return colours.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                     chunk(b"IEND", b""))


def draw_heat_map(path, grid, overflow, zones, macros, scale):
    die = grid["die"]

    def px(value):
        return int(round(value * scale))

    width, height = px(die[2]), px(die[3])
    image = np.full((height, width + 90, 3), 255, dtype=np.uint8)
    # Saturate at the 99th percentile, so that a few hot GCells leave the rest readable
    top = max(float(np.percentile(overflow[overflow > 0], 99)) if (overflow > 0).any() else 1.0, 1.0)
    colours = colour_ramp(overflow, top)
    for i in range(len(grid["grid_x"])):
        for j in range(len(grid["grid_y"])):
            x0, x1 = px(grid["x_edges"][i]), px(grid["x_edges"][i + 1])
            y0, y1 = height - px(grid["y_edges"][j + 1]), height - px(grid["y_edges"][j])
            image[y0:y1, x0:x1] = colours[i, j]

    def frame(x0, y0, x1, y1, colour, thickness=1):
        image[y0:y0 + thickness, x0:x1 + 1] = colour
        image[y1 - thickness + 1:y1 + 1, x0:x1 + 1] = colour
        image[y0:y1 + 1, x0:x0 + thickness] = colour
        image[y0:y1 + 1, x1 - thickness + 1:x1 + 1] = colour

    def outline(box, colour, thickness=1):
        frame(max(px(box[0]), 0), max(height - px(box[3]), 0), min(px(box[2]), width - 1),
              min(height - px(box[1]), height - 1), colour, thickness)

    # Outline the zones, the macros, the core and the die
    for zone in zones:
        if zone["box"] and not zone["group"].startswith("SRAM"):
            outline(zone["box"], (150, 150, 150))
    for macro in macros.values():
        outline(macro["box"], (20, 60, 160), 2)
    outline(grid["core"], (0, 0, 0))
    outline(die, (0, 0, 0))

    # Draw the scale beside the map, from no overflow at the foot to the top value
    bar_x, bar_top, bar_height = width + 15, 20, height - 40
    levels = np.linspace(top, 0, bar_height)
    image[bar_top:bar_top + bar_height, bar_x:bar_x + 20] = colour_ramp(levels, top)[:, None, :]
    frame(bar_x - 1, bar_top - 1, bar_x + 20, bar_top + bar_height, (0, 0, 0))
    for value, y in ((int(top), bar_top), (int(top / 2), bar_top + bar_height // 2), (0, bar_top + bar_height - 10)):
        draw_text(image, str(value), bar_x + 26, y, 2, (0, 0, 0))
    write_png(path, image)
    return top


# Main

def main():
    parser = argparse.ArgumentParser(description="Tally global route overflow by floorplan zone and layer.")
    parser.add_argument("--global", dest="global_dir", required=True, type=Path,
                        help="folder written by congestion_report.tcl from a globally routed database")
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan.json of the stepping")
    parser.add_argument("--report", type=Path, help="congestion report to tally, by default the folder's")
    parser.add_argument("--log", type=Path, help="router log with the report's total, by default the folder's")
    parser.add_argument("--routed", type=Path, help="folder written by congestion_report.tcl from a routed database")
    parser.add_argument("--band", type=float, default=6.9, help="half width of the SRAM edge bands (um)")
    parser.add_argument("--png", type=Path, help="heat map of the overflow")
    parser.add_argument("--scale", type=float, default=0.4, help="pixels a micron in the heat map")
    parser.add_argument("--csv", type=Path, help="overflow and wire length of every zone")
    args = parser.parse_args()

    failures = []
    try:
        grid = read_gcells(args.global_dir / "gcells.txt")
        macros = read_macros(args.global_dir / "macros.txt")
        report_path = args.report or args.global_dir / "congestion.rpt"
        log_path = args.log or args.global_dir / "router.log"
        table = read_router_table(log_path)
        markers = read_report(report_path, grid)
        plan = json.loads(args.floorplan.read_text())
        wires = None
        if args.routed:
            # The routed database must share the grid of the global route
            routed_grid = read_gcells(args.routed / "gcells.txt")
            for axis in ("grid_x", "grid_y"):
                if routed_grid[axis].shape != grid[axis].shape or not np.allclose(routed_grid[axis], grid[axis]):
                    raise ReportError(f"{args.routed} has another GCell grid than {args.global_dir}")
            wires = read_wires(args.routed / "wires.txt", grid)
    except (OSError, ReportError, ValueError, KeyError, IndexError) as error:
        print(f"congestion_report: FAIL {error}")
        return 1
    print(f"congestion_report: {grid['design']}, {len(markers)} markers in {report_path}")

    # The layers split the overflow only where the GCells hold the same route
    # as the report; a report of another route is split by direction.
    with_layers = grid["has_use"] and args.report is None
    overflow_by_layer = layer_overflow(grid) if with_layers else None
    check_sums(grid, markers, table, overflow_by_layer, failures)

    try:
        zones, edges = build_zones(plan, macros, grid, args.band)
    except (ReportError, KeyError) as error:
        print(f"congestion_report: FAIL {error}")
        return 1
    owner = assign_zones(zones, grid)
    by_direction, marker_capacity, marker_usage = marker_overflow(markers, grid)
    values = {"horizontal": by_direction["horizontal"], "vertical": by_direction["vertical"]}
    columns = ["horizontal", "vertical"]
    if overflow_by_layer is not None:
        values.update(overflow_by_layer)
        columns += [name for name, _, _ in grid["layers"]]
    values["total"] = by_direction["horizontal"] + by_direction["vertical"]
    columns.append("total")
    totals = tally(zones, owner, values)
    groups = group_totals(zones, totals)

    for bank, (roles, counts) in sorted(edges.items()):
        described = ", ".join(f"{edge} {roles[edge]} ({sum(counts[edge].values())} pins)" for edge in roles)
        print(f"congestion_report: bank {bank} edges: {described}")
    print_table("Overflow by zone (tracks)", totals, columns, "total")
    sums = print_table("Overflow by zone group (tracks)", groups, columns, "total")

    # The zones must share out the router's total exactly
    if int(round(sums["total"])) != table["Total"]["overflow"]:
        failures.append(f"the zones sum to {sums['total']:.0f}, not to the router's total "
                        f"{table['Total']['overflow']}")
    if overflow_by_layer is not None:
        for name, _, _ in grid["layers"]:
            if int(round(sums[name])) != table[name]["overflow"]:
                failures.append(f"{name}: the zones sum to {sums[name]:.0f}, the router reports "
                                f"{table[name]['overflow']}")
    # Tell how much lies in the strip that the narrower stepping lacks
    narrow_width = plan.get("core_width_b0_um")
    if narrow_width and grid["core"][0] + narrow_width < grid["core"][2] - 0.01:
        east = grid["core"][0] + narrow_width
        centres = (grid["x_edges"][:-1] + grid["x_edges"][1:]) / 2
        in_strip = float(values["total"][centres >= east, :].sum())
        print(f"\nof which east of x = {east:.2f} um, the strip that B0 lacks: {in_strip:.0f}")

    # Detailed wires against the global route's capacity
    if wires is not None:
        pitch_x = np.diff(grid["x_edges"])[:, None]
        pitch_y = np.diff(grid["y_edges"])[None, :]
        used_tracks = {}
        for name, direction, _ in grid["layers"]:
            along = pitch_x if direction == "horizontal" else pitch_y
            used_tracks[name] = wires[name] / along
        print("\nDetailed wires by layer against the global route")
        print(f"{'layer':8s}{'wire (mm)':>12s}{'in tracks':>12s}{'resource':>12s}{'demand':>12s}{'of resource':>13s}")
        for name, _, _ in grid["layers"]:
            length = wires[name].sum() / 1000
            tracks = length * 1000 / float(np.median(np.diff(grid["grid_x"])))
            resource, demand = table[name]["resource"], table[name]["demand"]
            print(f"{name:8s}{length:12.1f}{tracks:12.0f}{resource:12d}{demand:12d}{100 * tracks / resource:12.1f}%")
        other = sorted(set(wires) - {name for name, _, _ in grid["layers"]})
        for name in other:
            print(f"{name:8s}{wires[name].sum() / 1000:12.1f}   (not a global routing layer)")

        # Overflowed GCells: what detailed routing put where the router saw no room
        print("\nOverflowed GCells: detailed tracks against the global route's free tracks")
        for direction in ("horizontal", "vertical"):
            layers = [name for name, layer_direction, _ in grid["layers"] if layer_direction == direction]
            detailed = sum(used_tracks[name] for name in layers)
            hot = by_direction[direction] > 0
            free = marker_capacity[direction][hot]
            used = detailed[hot]
            over = int((used > free).sum())
            print(f"{direction:10s} {int(hot.sum()):6d} GCells, free {free.sum():9.0f} tracks, global demand "
                  f"{marker_usage[direction][hot].sum():9.0f}, detailed {used.sum():9.0f}; "
                  f"detailed above the free tracks in {over} ({100.0 * over / max(int(hot.sum()), 1):.1f}%)")

        # Share of the tracks that detailed wires fill, by zone and layer
        wire_values = {f"{name} mm": wires[name] / 1000 for name, _, _ in grid["layers"]}
        wire_totals = tally(zones, owner, wire_values)
        wire_groups = group_totals(zones, wire_totals)
        print_table("Detailed wire by zone group (mm)", wire_groups, list(wire_values))
        if grid["has_use"]:
            print("\nDetailed wires as a share of every track, by zone group, outside the SRAMs")
            print(f"{'zone':44s}" + "".join(f"{name:>10s}" for name, _, _ in grid["layers"]))
            for group in groups:
                if group == "over SRAMs":
                    continue
                mask = np.isin(owner, [index for index, zone in enumerate(zones) if zone["group"] == group])
                shares = []
                for name, _, _ in grid["layers"]:
                    capacity = grid["capacity"][name][mask].sum()
                    shares.append(100.0 * used_tracks[name][mask].sum() / capacity if capacity else 0.0)
                print(f"{group:44s}" + "".join(f"{share:9.1f}%" for share in shares))
            hottest = np.unravel_index(np.argmax(values["total"]), values["total"].shape)
            i, j = hottest
            print(f"\nmost overflowed GCell ({grid['x_edges'][i]:.1f}, {grid['y_edges'][j]:.1f}) um, "
                  f"{zones[owner[i, j]]['name']}:")
            for name, _, _ in grid["layers"]:
                print(f"  {name}: {grid['capacity'][name][i, j]:.0f} tracks, global use with blockages "
                      f"{grid['usage'][name][i, j]:.0f}, detailed {used_tracks[name][i, j]:.1f}")

    if args.csv:
        keys = columns + ([f"{name} mm" for name, _, _ in grid["layers"]] if wires is not None else [])
        lines = ["group,zone,gcells," + ",".join(keys)]
        for zone in zones:
            row = dict(totals[zone["name"]])
            if wires is not None:
                row.update(wire_totals[zone["name"]])
            lines.append(f"{zone['group']},{zone['name']},{row['gcells']}," +
                         ",".join(f"{row[key]:.1f}" for key in keys))
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        args.csv.write_text("\n".join(lines) + "\n")
        print(f"congestion_report: wrote {args.csv}")
    if args.png:
        args.png.parent.mkdir(parents=True, exist_ok=True)
        top = draw_heat_map(args.png, grid, values["total"], zones, macros, args.scale)
        print(f"congestion_report: wrote {args.png}, scale 0 to {top:.0f} tracks a GCell")

    if failures:
        for failure in failures:
            print(f"congestion_report: FAIL {failure}")
        return 1
    print(f"congestion_report: PASS the zones hold all {table['Total']['overflow']} tracks of overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
