#!/usr/bin/env python3
# Bad-input test of the pin comparison

import argparse
import json
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "compare_pins.py"
DBU = 1000
DIE_A0 = (0, 0, 2464680, 1653760)
STRIP_UM = 104.42
STRIP = 104420
MET2_PITCH = 460
MET3_PITCH = 680
PLACEMENT = re.compile(r"(\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
RECT = re.compile(r"(LAYER \S+ \( )(-?\d+) (-?\d+) (\) \( )(-?\d+) (-?\d+)( \))")


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def pin_entry(name, direction, layer, rect, x, y, use="SIGNAL"):
    shape = f"( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
            f"      + PORT\n"
            f"        + LAYER {layer} {shape}\n"
            f"        + FIXED ( {x} {y} ) N ;\n")


def supply_entry(name, use, die):
    # Core-wide met5 straps about the die centre, as the power grid writes them
    half = (die[2] - die[0]) // 2 - 10120
    top = die[3] - 10880
    lines = [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}\n", "      + PORT\n"]
    for strap in range(3):
        offset = -strap * 27200
        lines.append(f"        + LAYER met5 ( {-half} {offset - 800} ) ( {half} {offset + 800} )\n")
    lines.append(f"        + FIXED ( {die[2] // 2} {top if use == 'POWER' else top - 13600} ) N ;\n")
    return "".join(lines)


def synthetic_a0():
    die = DIE_A0
    entries = [supply_entry("VDD", "POWER", die), supply_entry("VSS", "GROUND", die)]

    # West: received samples on met3
    for index, name in enumerate(bus("rx_tdata", 24) + ["rx_tvalid", "rx_tready"]):
        direction = "OUTPUT" if name == "rx_tready" else "INPUT"
        entries.append(pin_entry(name, direction, "met3", (-1000, -150, 1000, 150),
                                 1000, 693260 + 2 * MET3_PITCH * index))

    # North: transmit symbols on met2
    for index, name in enumerate(bus("sym_tdata", 32) + ["sym_tvalid", "sym_tready"]):
        direction = "OUTPUT" if name == "sym_tready" else "INPUT"
        entries.append(pin_entry(name, direction, "met2", (-140, -1000, 140, 1000),
                                 1451070 + 2 * MET2_PITCH * index, die[3] - 1000))

    # East: cancelled samples on met3
    for index, name in enumerate(bus("can_tdata", 24) + ["can_tvalid"]):
        entries.append(pin_entry(name, "OUTPUT", "met3", (-1000, -150, 1000, 150),
                                 die[2] - 1000, 357340 + 2 * MET3_PITCH * index))

    # South: clocks, resets, ring and test on met2
    south = (["ring_rst_n", "ring_clk", "ring_in_valid"] + bus("ring_in_data", 8) + ["ring_out_valid"]
             + bus("ring_out_data", 8) + ["rst_n", "clk", "test_mode", "scan_en"] + bus("scan_in", 8)
             + bus("scan_out", 8))
    for index, name in enumerate(south):
        direction = "OUTPUT" if name.startswith(("ring_out", "scan_out")) else "INPUT"
        entries.append(pin_entry(name, direction, "met2", (-140, -1000, 140, 1000), 1511330 + 5520 * index, 1000))

    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN tpcc ;\n"
            f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;\n"
            f"PINS {len(entries)} ;\n" + "".join(entries) + "END PINS\nEND DESIGN\n")


def die_of(text):
    return [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def edit_pins(text, edit):
    head = re.search(r"^PINS \d+ ;\n", text, re.M)
    end = text.index("\nEND PINS", head.end())
    chunks = text[head.end():end].split(";")
    entries = edit([chunk + ";" for chunk in chunks[:-1]])
    return text[:head.start()] + f"PINS {len(entries)} ;\n" + "".join(entries) + chunks[-1] + text[end:]


def name_of(entry):
    return re.search(r"-\s+(\S+)", entry).group(1)


def location(entry):
    match = PLACEMENT.search(entry)
    return int(match.group(2)), int(match.group(3))


def move(entry, x=None, y=None):
    def replace(match):
        new_x = match.group(2) if x is None else str(x)
        new_y = match.group(3) if y is None else str(y)
        return f"{match.group(1)}{new_x} {new_y}{match.group(4)}"
    return PLACEMENT.sub(replace, entry, count=1)


def is_east(entry, die):
    rects = RECT.findall(entry)
    if not rects:
        return False
    return location(entry)[0] + max(int(rect[4]) for rect in rects) == die[2]


def make_b0(a0_text, strip=STRIP):
    die = die_of(a0_text)

    # Narrow the die at the east edge
    text = a0_text.replace(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} )",
                           f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2] - strip} {die[3]} )", 1)

    # Move the east pins west by the strip and shorten the supply straps with the core
    def edit(entries):
        result = []
        for entry in entries:
            x, y = location(entry)
            if is_east(entry, die):
                entry = move(entry, x=x - strip)
            elif re.search(r"\+ USE (POWER|GROUND)", entry):
                def shorten(match):
                    x0 = int(match.group(2)) + strip // 2
                    x1 = int(match.group(5)) - strip // 2
                    return (f"{match.group(1)}{x0} {match.group(3)} {match.group(4)}{x1} "
                            f"{match.group(6)}{match.group(7)}")
                entry = move(RECT.sub(shorten, entry), x=x - strip // 2)
            result.append(entry)
        return result
    return edit_pins(text, edit)


def edit_pin(text, name, change):
    def edit(entries):
        found = [entry for entry in entries if name_of(entry) == name]
        if len(found) != 1:
            raise SystemExit(f"test_compare_pins: no single pin {name} in the A0 DEF")
        result = []
        for entry in entries:
            if name_of(entry) == name:
                entry = change(entry)
            if entry is not None:
                result.append(entry)
        return result
    return edit_pins(text, edit)


def swap_y(text, first, second):
    ys = {}

    def collect(entries):
        for entry in entries:
            if name_of(entry) in (first, second):
                ys[name_of(entry)] = location(entry)[1]
        return entries
    edit_pins(text, collect)
    text = edit_pin(text, first, lambda entry: move(entry, y=ys[second]))
    return edit_pin(text, second, lambda entry: move(entry, y=ys[first]))


def shift_x(text, name, dx):
    return edit_pin(text, name, lambda entry: move(entry, x=location(entry)[0] + dx))


def add_pin(text, entry):
    return edit_pins(text, lambda entries: entries + ["\n" + entry.rstrip("\n")])


def run(work, a0_text, b0_text, extra=()):
    (work / "a0.def").write_text(a0_text)
    (work / "b0.def").write_text(b0_text)
    command = [sys.executable, str(SCRIPT), str(work / "a0.def"), str(work / "b0.def"), *extra]
    done = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description="Bad-input test of flow/compare_pins.py.")
    parser.add_argument("--a0-def", type=Path, help="a real A0 DEF to build the pairs from")
    args = parser.parse_args()

    if args.a0_def:
        print(f"test_compare_pins: reading {args.a0_def}")
        a0 = args.a0_def.read_text()
    else:
        print("test_compare_pins: building a synthetic A0 DEF")
        a0 = synthetic_a0()
    b0 = make_b0(a0)
    strip = ["--strip-um", str(STRIP_UM)]
    extra_pin = pin_entry("spare_in", "INPUT", "met2", (-140, -1000, 140, 1000), 1000000, 1000)
    cases = [
        ("correct pair", b0, strip, None),
        ("north pin moved by one track", shift_x(b0, "sym_tdata[0]", MET2_PITCH), strip,
         "MISS north sym_tdata[0]: x"),
        ("two east pins swapped", swap_y(b0, "can_tdata[0]", "can_tdata[1]"), strip, "east order: position"),
        ("east pin not moved by the strip", shift_x(b0, "can_tdata[5]", STRIP), strip,
         "MISS east can_tdata[5]: x"),
        ("pin on another layer", edit_pin(b0, "clk", lambda entry: entry.replace("LAYER met2", "LAYER met3")),
         strip, "MISS south clk: layer met3, A0 has met2"),
        ("missing pin", edit_pin(b0, "rx_tvalid", lambda entry: None), strip, "MISS west rx_tvalid: missing in B0"),
        ("west pin with a longer shape",
         edit_pin(b0, "rx_tdata[3]", lambda entry: entry.replace("( 1000 150 )", "( 1200 150 )", 1)),
         strip, "MISS west rx_tdata[3]: shape"),
        ("extra pin", add_pin(b0, extra_pin), strip, "B0 has spare_in, which A0 lacks"),
        ("unparsed pin entry", edit_pin(b0, "scan_en", lambda entry: re.sub(r"\) N ;$", ") ;", entry)),
         strip, "B0 PINS: scan_en"),
        ("strip other than expected", b0, ["--strip-um", "100"], "expected 100.000 um"),
        ("B0 die lower than A0", b0.replace(f"( {die_of(b0)[2]} {die_of(b0)[3]} )",
                                            f"( {die_of(b0)[2]} {die_of(b0)[3] - 2720} )", 1),
         strip, "narrowed at the east edge"),
    ]
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        for name, b0_text, options, expected in cases:
            start = time.monotonic()
            report = work / "report.json"
            report.unlink(missing_ok=True)
            status, output = run(work, a0, b0_text, [*options, "--report", str(report)])
            seconds = time.monotonic() - start
            if expected is None:
                record = json.loads(report.read_text()) if report.exists() else {}
                ok = status == 0 and "PASS" in output and record.get("misses") == {} and not record.get("general")
            else:
                ok = status != 0 and expected in output
            if ok:
                passed += 1
                print(f"test_compare_pins: PASS {name} (exit {status}, {seconds:.2f} s)")
            else:
                failed += 1
                misses = [line for line in output.splitlines() if "MISS" in line or "FAIL" in line]
                print(f"test_compare_pins: FAIL {name}: exit {status}, wanted "
                      f"{'a pass' if expected is None else repr(expected)}; {misses[:4]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
