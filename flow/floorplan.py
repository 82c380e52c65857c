#!/usr/bin/env python3
# Floorplan generator for tpcc

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
CORE_MARGIN_X = 22 * SITE_WIDTH
CORE_MARGIN_Y = 4 * ROW_HEIGHT
EDGE_GAP = 15.0
# Macro top edges lie 0.8 um above a multiple of 6.9 um, where the pins of
# stacked sky130 SRAMs route cleanly. Other offsets overflowed.
SRAM_GRID = 6.9
SRAM_GRID_OFFSET = 0.8
# Outline fixed at the RTL freeze, from the netlist of run 011 at 43%
# utilization and an aspect of 1.5, with B0's strip a tenth of A0's free area
# over the core height. A later netlist keeps it, within the utilization range.
CORE_WIDTH_A0 = 2444.44
CORE_HEIGHT = 1632.0
STRIP = 104.42
UTILIZATION_RANGE = (0.42, 0.44)
ASPECT_RANGE = (1.45, 1.60)
CHANNEL_RANGE = (40.0, 60.0)
REGION_DENSITY = 0.60
MIN_REGION_ROWS = 10
READ_PINS = "dout1"
WRITE_PINS = ("din0", "wmask0")
WRITE_DEPTH = 20.0
WRITE_ROWS = (0,)
READ_DEPTH = 20.0
READ_MARGIN = 10.0
PIN_RULE_SHARE = 0.85
MET2_PITCH = 0.46
MET3_PITCH = 0.68

UNITS = ("u_win", "u_shp", "u_mpk", "u_nco", "u_rls", "u_ring")

# Region members by instance name. The reset synchronizers join the ring node.
REGION_MEMBERS = {
    "u_win": ["u_win.*"],
    "u_shp": ["u_shp.*"],
    "u_mpk": ["u_mpk.*"],
    "u_nco": ["u_nco.*"],
    "u_rls": ["u_rls.*"],
    "u_ring": ["u_ring.*", "u_rst*"],
}

# Bank positions as (row, column) from the north-west corner
BANK_SLOTS = [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2), (2, 0), (2, 1)]

# Each row reads into the channel that carries the return bus: the north row
# into the north channel, the middle and south rows into the south channel.
# Column 3 is mirrored so that its read-side pins face the channel between
# columns 2 and 3.
ROW_FLIP = {0: True, 1: True, 2: False}
COLUMN_MIRROR = {0: False, 1: False, 2: True}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def um(value):
    return round(value, 3)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_pin_span(paths, macro, prefix):
    # x range of the pins whose names start with prefix, in the macro's own frame
    for path in paths:
        text = Path(path).read_text()
        match = re.search(rf"^MACRO {macro}\b(.*?)^END\s+{macro}\b", text, re.S | re.M)
        if not match:
            continue
        xs = []
        for pin in re.finditer(rf"PIN ({re.escape(prefix)}\S*)(.*?)END \1", match.group(1), re.S):
            rect = re.search(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin.group(2))
            xs += [float(rect.group(1)), float(rect.group(2))]
        if xs:
            return min(xs), max(xs)
    raise SystemExit(f"floorplan: no {prefix} pins on {macro}")


def scan_twin(master):
    return re.sub(r"__(e?)df", lambda m: "__s" + m.group(1) + "df", master, count=1)


def is_flop(master):
    return re.search(r"__e?df[a-z]+_\d+$", master) is not None


def read_netlist(path):
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    cells = []
    for master, name in instance.findall(Path(path).read_text()):
        cells.append((master, name.lstrip("\\")))
    return cells


def measure(cells, sizes, macro_name):
    std_area = 0.0
    flop_count = 0
    unit_area = {unit: 0.0 for unit in UNITS}
    unit_area["top"] = 0.0
    macros = []
    missing = set()
    for master, name in cells:
        if master == macro_name:
            macros.append(name)
            continue
        if is_flop(master):
            flop_count += 1
            master = scan_twin(master)
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area = width * height
        std_area += area
        unit = name.split(".")[0]
        unit_area[unit if unit in unit_area else "top"] += area
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {sorted(missing)}")
    return std_area, flop_count, unit_area, sorted(macros)


def outline(std_area, macro_w, macro_h, macro_count, channel):
    free_a0 = CORE_WIDTH_A0 * CORE_HEIGHT - macro_count * macro_w * macro_h
    return {
        "free_a0": free_a0,
        "array_width": 2 * EDGE_GAP + 3 * macro_w + 2 * channel,
        "height": CORE_HEIGHT,
        "width_a0": CORE_WIDTH_A0,
        "width_b0": CORE_WIDTH_A0 - STRIP,
        "strip": STRIP,
    }


def place_macros(core_x, core_y, height, macro_w, macro_h, channel):
    column_x = []
    for column in range(3):
        offset = EDGE_GAP + column * (macro_w + channel)
        column_x.append(core_x + snap_up(offset, SITE_WIDTH))
    row_top = []
    top = snap_down(core_y + height - EDGE_GAP - SRAM_GRID_OFFSET, SRAM_GRID) + SRAM_GRID_OFFSET
    row_top.append(top)
    for row in (1, 2):
        wanted = row_top[-1] - macro_h - channel - SRAM_GRID_OFFSET
        row_top.append(snap_near(wanted, SRAM_GRID) + SRAM_GRID_OFFSET)
    slots = []
    for bank, (row, column) in enumerate(BANK_SLOTS):
        flip = ROW_FLIP[row]
        mirror = COLUMN_MIRROR[column]
        orient = {(False, False): "R0", (True, False): "MX", (False, True): "MY", (True, True): "R180"}[(flip, mirror)]
        slots.append({
            "bank": bank,
            "row": row,
            "column": column,
            "x": um(column_x[column]),
            "y": um(row_top[row] - macro_h),
            "orient": orient,
            "read_edge": "south" if flip else "north",
        })
    return column_x, row_top, slots


def rect(x0, y0, x1, y1):
    return [um(x0), um(y0), um(x1), um(y1)]


def rect_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def build(args):
    sizes = read_lef_sizes(args.lef)
    if args.macro not in sizes:
        raise SystemExit(f"floorplan: no LEF size for {args.macro}")
    macro_w, macro_h = sizes[args.macro]
    cells = read_netlist(args.netlist)
    std_area, flop_count, unit_area, macros = measure(cells, sizes, args.macro)
    if len(macros) != len(BANK_SLOTS):
        raise SystemExit(f"floorplan: expected {len(BANK_SLOTS)} macros, found {len(macros)}")
    channel = args.channel
    if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
        raise SystemExit(f"floorplan: channel {channel} um is outside {CHANNEL_RANGE}")

    # Outline
    shape = outline(std_area, macro_w, macro_h, len(macros), channel)
    height = shape["height"]
    width = shape["width_a0"] if args.stepping == "A0" else shape["width_b0"]
    core_x, core_y = CORE_MARGIN_X, CORE_MARGIN_Y
    core = rect(core_x, core_y, core_x + width, core_y + height)
    die = rect(0, 0, core[2] + CORE_MARGIN_X, core[3] + CORE_MARGIN_Y)
    die_b0 = um(shape["width_b0"] + 2 * CORE_MARGIN_X)
    aspect = shape["width_a0"] / height
    macro_area = len(macros) * macro_w * macro_h
    free = width * height - macro_area
    free_b0 = shape["width_b0"] * height - macro_area

    # Macros
    column_x, row_top, slots = place_macros(core_x, core_y, height, macro_w, macro_h, channel)
    core_right_b0 = core_x + shape["width_b0"]
    east_gap_b0 = core_right_b0 - (column_x[2] + macro_w)
    north_gap = core[3] - row_top[0]
    channels_x = [column_x[1] - column_x[0] - macro_w, column_x[2] - column_x[1] - macro_w]
    channels_y = [row_top[0] - macro_h - row_top[1], row_top[1] - macro_h - row_top[2]]
    south_band_top = row_top[2] - macro_h

    failures = []
    utilization_a0 = std_area / shape["free_a0"]
    if not UTILIZATION_RANGE[0] <= utilization_a0 <= UTILIZATION_RANGE[1]:
        failures.append(f"utilization {utilization_a0:.4f} of A0's fixed outline is outside {UTILIZATION_RANGE}")
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        failures.append(f"aspect {aspect:.3f} is outside {ASPECT_RANGE}")
    if shape["width_b0"] < shape["array_width"]:
        failures.append(f"B0 core width {shape['width_b0']:.2f} um is under the macro array width "
                        f"{shape['array_width']:.2f} um")
    if east_gap_b0 < EDGE_GAP:
        failures.append(f"B0 east gap {east_gap_b0:.2f} um is under {EDGE_GAP} um")
    if north_gap < EDGE_GAP or column_x[0] - core_x < EDGE_GAP or south_band_top - core_y < EDGE_GAP:
        failures.append("a macro lies closer than the edge gap to the core edge")
    for gap in channels_x + channels_y:
        if not CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1]:
            failures.append(f"channel {gap:.2f} um is outside {CHANNEL_RANGE}")

    # Channels and slot
    north_channel = rect(core_x, row_top[1], core[2], row_top[0] - macro_h)
    south_channel = rect(core_x, row_top[2], core[2], row_top[1] - macro_h)
    west_channel = rect(column_x[0] + macro_w, south_band_top, column_x[1], core[3])
    east_channel = rect(column_x[1] + macro_w, south_band_top, column_x[2], core[3])
    slot_x = column_x[2]
    slot_top = row_top[1] - macro_h

    # Soft blockages at the channel mouths and crossings
    mouth = EDGE_GAP + channel
    blockages = {
        "north_channel_west": rect(core_x, north_channel[1], core_x + mouth, north_channel[3]),
        "north_channel_east": rect(column_x[2] + macro_w - channel, north_channel[1], core[2], north_channel[3]),
        "south_channel_west": rect(core_x, south_channel[1], core_x + mouth, south_channel[3]),
        "west_channel_north": rect(west_channel[0], core[3] - mouth, west_channel[2], core[3]),
        "east_channel_north": rect(east_channel[0], core[3] - mouth, east_channel[2], core[3]),
        "west_channel_south": rect(west_channel[0], south_band_top, west_channel[2], south_band_top + channel),
        # Where two channels cross between four SRAM corners, so that the
        # wires between the channels keep their room (runs/053)
        "north_west_crossing": rect(west_channel[0], north_channel[1], west_channel[2], north_channel[3]),
        "north_east_crossing": rect(east_channel[0], north_channel[1], east_channel[2], north_channel[3]),
        "south_west_crossing": rect(west_channel[0], south_channel[1], west_channel[2], south_channel[3]),
    }

    # Unit regions, sized at the B0 outline
    regions = {}
    densities = {}
    ring_units = ["u_ring"]
    ring_area = unit_area["u_ring"] + unit_area["top"]
    slot_width_b0 = core_right_b0 - slot_x
    ring_height = max(snap_up(ring_area / REGION_DENSITY / slot_width_b0, ROW_HEIGHT), MIN_REGION_ROWS * ROW_HEIGHT)
    regions["u_ring"] = [rect(slot_x, core_y, core[2], core_y + ring_height)]
    densities["u_ring"] = ring_area / (slot_width_b0 * ring_height)
    # The kernel trades about 400 wires with the RLS engine, so it comes first,
    # next to the south band. The south-east slot alone is too small for the
    # datapath at 60%, so the shaper, which comes last, also takes the east gap
    # beside the third column. The NCO sits between the kernel and the shaper,
    # which both use its output.
    datapath = ["u_mpk", "u_nco", "u_shp"]
    datapath_area = max(sum(unit_area[unit] for unit in datapath), 1.0)
    datapath_y0 = core_y + ring_height
    datapath_top = slot_top - READ_DEPTH
    datapath_height = datapath_top - datapath_y0
    east_x0 = column_x[2] + macro_w
    east_box = rect(east_x0, datapath_top, core[2], core[3])
    east_area_b0 = (core_right_b0 - east_x0) * (core[3] - datapath_top)
    datapath_density = datapath_area / (slot_width_b0 * datapath_height + east_area_b0)
    x = slot_x
    for unit in datapath:
        last = unit == datapath[-1]
        span = snap_near(max(unit_area[unit], datapath_area / 100) / datapath_density / datapath_height, SITE_WIDTH)
        x1 = core[2] if last else x + span
        regions[unit] = [rect(x, datapath_y0, x1, datapath_top)]
        area_b0 = ((core_right_b0 if last else x1) - x) * datapath_height
        if area_b0 <= 0:
            failures.append(f"region {unit} does not fit in the south-east slot at B0")
            area_b0 = 1.0
        if last:
            regions[unit].append(east_box)
            area_b0 += east_area_b0
        densities[unit] = unit_area[unit] / area_b0
        x = x1
    # The RLS engine takes the whole south band, which keeps it under the
    # density limit with room to spare for its register files.
    rls_x1 = slot_x
    rls_x0 = core_x
    regions["u_rls"] = [rect(rls_x0, core_y, rls_x1, south_band_top)]
    densities["u_rls"] = unit_area["u_rls"] / rect_area(regions["u_rls"][0])
    # Write registers of each bank, beside the write pins of its macro
    # The write pins face the opposite edge from the read pins. Without a strip
    # of their own, the write registers sat in the row channels and every
    # write wire went round its macro.
    write_depth = WRITE_DEPTH if 1 in args.write_rows else 0.0
    write_boxes = {}
    if args.write_rows:
        spans = [read_pin_span(args.lef, args.macro, prefix) for prefix in WRITE_PINS]
        write_x0 = min(span[0] for span in spans)
        write_x1 = max(span[1] for span in spans)
        for slot in slots:
            if slot["row"] not in args.write_rows:
                continue
            if slot["orient"] in ("MY", "R180"):
                span = (macro_w - write_x1, macro_w - write_x0)
            else:
                span = (write_x0, write_x1)
            x0 = slot["x"] + span[0] - READ_MARGIN
            x1 = slot["x"] + span[1] + READ_MARGIN
            if slot["read_edge"] == "south":
                top = min(slot["y"] + macro_h + WRITE_DEPTH, core[3])
                box = rect(x0, slot["y"] + macro_h, x1, top)
            else:
                box = rect(x0, slot["y"] - WRITE_DEPTH, x1, slot["y"])
            name = f"u_win_write{slot['bank']}"
            regions[name] = [box]
            write_boxes[slot["bank"]] = box
            REGION_MEMBERS[name] = [f"u_win.g_bank\\\\[{slot['bank']}\\\\].wr_*"]

        # The south row writes into the top of the south band, so the RLS
        # region gives up those stretches.
        rls_box = regions["u_rls"][0]
        cut_y = south_band_top - WRITE_DEPTH
        cuts = sorted((box[0], box[2]) for box in write_boxes.values() if box[1] < rls_box[3] and box[3] > rls_box[1])
        rls_boxes = [rect(rls_box[0], rls_box[1], rls_box[2], cut_y if cuts else rls_box[3])]
        left = rls_box[0]
        for x0, x1 in cuts:
            if x0 > left:
                rls_boxes.append(rect(left, cut_y, x0, rls_box[3]))
            left = max(left, x1)
        if cuts and left < rls_box[2]:
            rls_boxes.append(rect(left, cut_y, rls_box[2], rls_box[3]))
        regions["u_rls"] = rls_boxes
        densities["u_rls"] = unit_area["u_rls"] / sum(rect_area(box) for box in rls_boxes)

    # The read-register strips of the banks run along the channel edges, so the
    # rest of the window logic keeps to the middle of the row channels.
    win_boxes = [
        rect(core_x + mouth, north_channel[1] + write_depth, column_x[2] + macro_w - channel, north_channel[3] - READ_DEPTH),
        rect(core_x + mouth, south_channel[1] + READ_DEPTH, slot_x, south_channel[3] - READ_DEPTH),
        rect(west_channel[0], south_band_top + channel, west_channel[2], core[3] - mouth),
        rect(east_channel[0], south_band_top, east_channel[2], core[3] - mouth),
    ]
    regions["u_win"] = win_boxes

    # Read registers of each bank, beside the read pins of its macro
    read_x0, read_x1 = read_pin_span(args.lef, args.macro, READ_PINS)
    for slot in slots:
        if slot["orient"] in ("MY", "R180"):
            span = (macro_w - read_x1, macro_w - read_x0)
        else:
            span = (read_x0, read_x1)
        x0 = slot["x"] + span[0] - READ_MARGIN
        x1 = slot["x"] + span[1] + READ_MARGIN
        if slot["read_edge"] == "south":
            box = rect(x0, slot["y"] - READ_DEPTH, x1, slot["y"])
        else:
            box = rect(x0, slot["y"] + macro_h, x1, slot["y"] + macro_h + READ_DEPTH)
        name = f"u_win_bank{slot['bank']}"
        regions[name] = [box]
        REGION_MEMBERS[name] = [f"u_win.g_bank\\\\[{slot['bank']}\\\\].u_sram.*"]
    densities["u_win"] = unit_area["u_win"] / sum(rect_area(box) for box in win_boxes)
    names = sorted(regions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            for a in regions[first]:
                for b in regions[second]:
                    if min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1]):
                        failures.append(f"regions {first} and {second} overlap")
    warnings = [f"region {unit} density {density:.2f} at B0 is over {REGION_DENSITY}"
                for unit, density in densities.items() if density > REGION_DENSITY + 0.02]

    # Pins
    pin_limit = PIN_RULE_SHARE * shape["width_b0"]
    pins = place_pins(die, pin_limit, north_channel, south_channel, east_channel, slot_x, core_y, slot_top)
    for pin in pins:
        if pin["side"] in ("north", "south") and pin["x"] > pin_limit:
            failures.append(f"pin {pin['name']} lies east of {PIN_RULE_SHARE} of the B0 core width")

    return {
        "stepping": args.stepping,
        "netlist": str(args.netlist),
        "std_cell_area_um2": um(std_area),
        "flops": flop_count,
        "unit_area_um2": {unit: um(area) for unit, area in unit_area.items()},
        "macro": args.macro,
        "macro_size_um": [macro_w, macro_h],
        "macro_area_um2": um(macro_area),
        "channel_um": channel,
        "die": die,
        "core": core,
        "die_width_b0_um": die_b0,
        "core_width_a0_um": um(shape["width_a0"]),
        "core_width_b0_um": um(shape["width_b0"]),
        "core_height_um": um(height),
        "core_area_a0_um2": um(shape["width_a0"] * height),
        "core_area_b0_um2": um(shape["width_b0"] * height),
        "die_area_a0_um2": um((shape["width_a0"] + 2 * CORE_MARGIN_X) * (height + 2 * CORE_MARGIN_Y)),
        "die_area_b0_um2": um(die_b0 * (height + 2 * CORE_MARGIN_Y)),
        "free_area_a0_um2": um(shape["free_a0"]),
        "min_width_b0_um": um(shape["array_width"]),
        "strip_um": um(shape["strip"]),
        "pin_limit_x_um": um(pin_limit),
        "aspect_a0": round(aspect, 4),
        "utilization": round(std_area / free, 4),
        "utilization_b0": round(std_area / free_b0, 4),
        "east_gap_b0_um": um(east_gap_b0),
        "north_gap_um": um(north_gap),
        "channels_x_um": [um(gap) for gap in channels_x],
        "channels_y_um": [um(gap) for gap in channels_y],
        "south_band_um": um(south_band_top - core_y),
        "macros": slots,
        "blockages": blockages,
        "regions": regions,
        "region_members": {unit: REGION_MEMBERS[unit] for unit in regions},
        "region_density_b0": {unit: round(value, 3) for unit, value in densities.items()},
        "region_area_um2": {unit: um(sum(rect_area(box) for box in boxes)) for unit, boxes in regions.items()},
        "pins": pins,
        "warnings": warnings,
        "failures": failures,
    }


def spread(names, centre, pitch, grid_offset):
    first = centre - pitch * (len(names) - 1) / 2
    return [(name, um(snap_near(first + i * pitch - grid_offset, pitch / 2) + grid_offset))
            for i, name in enumerate(names)]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def place_pins(die, pin_limit, north_channel, south_channel, east_channel, slot_x, core_y, slot_top):
    pins = []

    # Received samples
    rx = bus("rx_tdata", 24) + ["rx_tvalid", "rx_tready"]
    centre = (south_channel[1] + south_channel[3]) / 2
    for name, y in spread(rx, centre, 2 * MET3_PITCH, MET3_PITCH / 2):
        pins.append({"name": name, "side": "west", "layer": "met3", "x": 0.0, "y": y})

    # Transmit symbols
    sym = bus("sym_tdata", 32) + ["sym_tvalid", "sym_tready"]
    centre = (east_channel[0] + east_channel[2]) / 2
    for name, x in spread(sym, centre, 2 * MET2_PITCH, MET2_PITCH / 2):
        pins.append({"name": name, "side": "north", "layer": "met2", "x": x, "y": die[3]})

    # Cancelled samples
    can = bus("can_tdata", 24) + ["can_tvalid"]
    centre = (core_y + slot_top) / 2
    for name, y in spread(can, centre, 2 * MET3_PITCH, MET3_PITCH / 2):
        pins.append({"name": name, "side": "east", "layer": "met3", "x": die[2], "y": y})

    # Clocks, resets, ring and test
    south = (["ring_rst_n", "ring_clk", "ring_in_valid"] + bus("ring_in_data", 8)
             + ["ring_out_valid"] + bus("ring_out_data", 8)
             + ["rst_n", "clk", "test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8))
    west_end = slot_x + 20.0
    east_end = pin_limit - 20.0
    pitch = snap_down((east_end - west_end) / (len(south) - 1), MET2_PITCH)
    for i, name in enumerate(south):
        x = um(snap_near(west_end + i * pitch - MET2_PITCH / 2, MET2_PITCH) + MET2_PITCH / 2)
        pins.append({"name": name, "side": "south", "layer": "met2", "x": x, "y": 0.0})
    return pins


def write_make(plan, path):
    die = " ".join(f"{value:g}" for value in plan["die"])
    core = " ".join(f"{value:g}" for value in plan["core"])
    path.write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def write_tcl(plan, path):
    dbu = 1000
    lines = ["# Floorplan objects for tpcc stepping " + plan["stepping"], ""]
    lines += [
        "set block [ord::get_db_block]",
        "set dbu [[$block getTech] getDbUnitsPerMicron]",
        "",
        "# Bank slots: x y orientation",
    ]
    lines.append("array set bank_slot {")
    for slot in plan["macros"]:
        lines.append(f"    {slot['bank']} {{{slot['x']} {slot['y']} {slot['orient']}}}")
    lines.append("}")
    lines += [
        "",
        "# Place the macros by the bank index in their names",
        "set placed 0",
        "foreach inst [$block getInsts] {",
        "    if {![[$inst getMaster] isBlock]} continue",
        "    if {![regexp {\\[(\\d+)\\\\?\\]} [$inst getName] -> bank] || ![info exists bank_slot($bank)]} {",
        "        error \"floorplan: no slot for macro [$inst getName]\"",
        "    }",
        "    lassign $bank_slot($bank) x y orient",
        "    $inst setOrient $orient",
        "    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]",
        "    $inst setPlacementStatus FIRM",
        "    incr placed",
        "}",
        f"if {{$placed != {len(plan['macros'])}}} {{",
        f"    error \"floorplan: placed $placed macros, expected {len(plan['macros'])}\"",
        "}",
        "",
        "# Soft blockages at the channel mouths and crossings",
    ]
    for name, box in plan["blockages"].items():
        coords = " ".join(f"[expr {{round({value} * $dbu)}}]" for value in box)
        lines.append(f"[odb::dbBlockage_create $block {coords}] setSoft")
    lines += [
        "",
        "# Unit regions",
        "proc add_region {block dbu name boxes patterns} {",
        "    set region [odb::dbRegion_create $block $name]",
        "    $region setRegionType INCLUSIVE",
        "    foreach box $boxes {",
        "        lassign $box x0 y0 x1 y1",
        "        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\",
        "            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]",
        "    }",
        "    set group [odb::dbGroup_create $region $name]",
        "    set count 0",
        "    foreach inst [$block getInsts] {",
        "        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne \"NULL\"} continue",
        "        set inst_name [string map {\\\\ {}} [$inst getName]]",
        "        set member 0",
        "        foreach pattern $patterns {",
        "            if {[string match $pattern $inst_name]} { set member 1 }",
        "        }",
        "        if {!$member} continue",
        "        $group addInst $inst",
        "        incr count",
        "    }",
        "    puts \"floorplan: region $name holds $count instances\"",
        "}",
    ]
    # Bank regions first, so that the unit region takes only what is left
    for unit, boxes in sorted(plan["regions"].items(), key=lambda item: not item[0].startswith("u_win_")):
        box_text = " ".join("{" + " ".join(f"{value}" for value in box) + "}" for box in boxes)
        patterns = " ".join(plan["region_members"][unit])
        lines.append(f"add_region $block $dbu {unit} {{{box_text}}} {{{patterns}}}")
    lines += [
        "",
        "# Synthesis moves the test bypass of a reset synchronizer into the top",
        "# level under a generated name. Keep such gates with their synchronizer,",
        "# or the placer pulls them across the die and the whole reset tree follows.",
        "set ring_group [$block findGroup u_ring]",
        "set joined 0",
        "foreach inst [$ring_group getInsts] {",
        "    if {![string match {u_rst*} [$inst getName]]} continue",
        "    foreach iterm [$inst getITerms] {",
        "        set net [$iterm getNet]",
        "        if {![$iterm isOutputSignal] || $net eq \"NULL\"} continue",
        "        foreach sink [$net getITerms] {",
        "            set load [$sink getInst]",
        "            if {[$load getGroup] ne \"NULL\" || [[$load getMaster] isBlock]} continue",
        "            if {[[$load getMaster] isSequential] || ![string match {_*} [$load getName]]} continue",
        "            $ring_group addInst $load",
        "            incr joined",
        "        }",
        "    }",
        "}",
        "puts \"floorplan: $joined reset bypass gates join region u_ring\"",
    ]
    lines += ["", "# Pins"]
    for pin in plan["pins"]:
        if pin["side"] in ("north", "south"):
            size = "0.28 2.0"
        else:
            size = "2.0 0.3"
        lines.append(
            f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']} "
            f"-location {{{pin['x']} {pin['y']}}} -pin_size {{{size}}} -force_to_die_boundary")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the tpcc outline, macro slots, regions and pins.")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--macro", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--stepping", choices=("A0", "B0"), default="A0")
    parser.add_argument("--channel", type=float, default=50.0)
    parser.add_argument("--write-rows", type=int, nargs="*", default=list(WRITE_ROWS),
                        help="macro rows whose banks get a strip for their write registers beside the write pins")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    print(f"floorplan: reading {args.netlist}")
    plan = build(args)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_make(plan, args.out / "floorplan.mk")
    write_tcl(plan, args.out / "floorplan.tcl")

    print(f"floorplan: {plan['flops']} flops, standard cells {plan['std_cell_area_um2'] / 1e6:.4f} mm2 with scan")
    print(f"floorplan: core {plan['core_width_a0_um']} (A0) / {plan['core_width_b0_um']} (B0) x "
          f"{plan['core_height_um']} um, aspect {plan['aspect_a0']}, strip {plan['strip_um']} um")
    print(f"floorplan: stepping {plan['stepping']} utilization {plan['utilization']:.3f}, "
          f"B0 {plan['utilization_b0']:.3f}, B0 east gap {plan['east_gap_b0_um']} um")
    for unit, density in plan["region_density_b0"].items():
        print(f"floorplan: region {unit} density {density:.2f} at B0")
    for warning in plan["warnings"]:
        print(f"floorplan: WARN {warning}")
    for failure in plan["failures"]:
        print(f"floorplan: FAIL {failure}")
    return 1 if plan["failures"] else 0


if __name__ == "__main__":
    sys.exit(main())
