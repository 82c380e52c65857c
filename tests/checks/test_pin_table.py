#!/usr/bin/env python3
# Bad-input test of the pin table

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "pin_table.py"
DIE = (0, 0, 100000, 80000)
BUS = "d"


def signal(name, direction, layer, x, y, rect, orient="N", status="FIXED"):
    return [
        f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
        "      + PORT",
        f"        + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )",
        f"        + {status} ( {x} {y} ) {orient} ;",
    ]


def north(name, direction, x):
    return signal(name, direction, "met2", x, DIE[3] - 1000, (-140, -1000, 140, 1000))


def east(name, direction, y, layer="met3"):
    return signal(name, direction, layer, DIE[2] - 1000, y, (-1000, -150, 1000, 150))


def supply(name, use, first_y):
    lines = [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT"]
    for index in range(3):
        offset = -index * 27200
        lines.append(f"        + LAYER met5 ( -40000 {offset - 800} ) ( 40000 {offset + 800} )")
    lines.append(f"        + FIXED ( 50000 {first_y} ) N ;")
    return lines


def pins(bus_x=None, bus_layer=None, extra=(), drop=()):
    bus_x = bus_x or [20000 + 920 * bit for bit in range(4)]
    entries = []
    for bit, x in enumerate(bus_x):
        if bit in drop:
            continue
        entry = north(f"{BUS}[{bit}]", "INPUT", x)
        if bus_layer and bit == 2:
            entry = [line.replace("met2", bus_layer) for line in entry]
        entries.append(entry)
    entries += [east(f"q[{bit}]", "OUTPUT", 30000 + 1360 * bit) for bit in range(3)]
    # The south pin is drawn upside down, so its shape only reaches the edge when turned
    entries.append(signal("clk", "INPUT", "met2", 50000, 0, (-140, -2000, 140, 0), orient="S", status="PLACED"))
    entries += [supply("VDD", "POWER", 70000), supply("VSS", "GROUND", 56400)]
    entries += [list(entry) for entry in extra]
    return entries


def write_def(path, entries, count=None, header=None, end=True):
    lines = header if header is not None else [
        "# a comment line, as the router writes one",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN small ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;",
        "COMPONENTS 1 ;",
        "    - u0 sky130_fd_sc_hd__buf_1 + PLACED ( 10000 10880 ) N ;",
        "END COMPONENTS",
    ]
    lines = list(lines) + [f"PINS {len(entries) if count is None else count} ;"]
    for entry in entries:
        lines += entry
    if end:
        lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def run(def_path, out):
    if out.exists():
        out.unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(def_path), "--out", str(out),
                             "--stepping", "T0"], capture_output=True, text=True)
    return result.returncode, out.read_text() if out.exists() else "", result.stdout + result.stderr


def bus_rows(text):
    return [line.strip()[4:] for line in text.splitlines() if line.strip().startswith(f"* - ``{BUS}[")]


def main():
    with tempfile.TemporaryDirectory(prefix="pin_table_") as folder:
        failures = check(Path(folder))
    for failure in failures:
        print(f"test_pin_table: FAIL {failure}")
    print(f"test_pin_table: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


def check(work):
    failures = []
    out = work / "pins.rst"

    # Correct input
    good = work / "good.def"
    write_def(good, pins())
    status, text, log = run(good, out)
    wanted = ["``d[0:3]``", "(20.00, 79.00) to (22.76, 79.00)", "0.92", "``q[0:2]``", "1.36",
              "``clk``", "(50.00, 1.00)", "``VDD``", "y 15.60 to 70.00", "27.20", "x 10.00 to 90.00"]
    missing = [item for item in wanted if item not in text]
    if status != 0 or missing:
        failures.append(f"good input: status {status}, missing {missing}\n{log}")
    elif bus_rows(text) != [f"``{BUS}[0:3]``"]:
        failures.append(f"good input: bus rows {bus_rows(text)}")
    print(f"test_pin_table: good input {'passes' if not failures else 'FAILS'}")

    # Malformed input, each of which must fail and write nothing
    header = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        "DESIGN small ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;",
    ]
    unplaced = [line for line in north("stray", "INPUT", 40000) if "FIXED" not in line]
    unplaced[-1] += " ;"
    malformed = {
        "no END PINS": dict(entries=pins(), end=False),
        "pin count too high": dict(entries=pins(), count=len(pins()) + 1),
        "pin count too low": dict(entries=pins(), count=len(pins()) - 1),
        "unplaced pin": dict(entries=pins(extra=[unplaced])),
        "unknown option": dict(entries=pins(extra=[[line.replace("+ USE SIGNAL", "+ USE SIGNAL + FOO bar")
                                                    for line in north("odd", "INPUT", 40000)]])),
        "coordinate not a number": dict(entries=pins(extra=[[line.replace("( -140 -1000 )", "( -140 -1e3 )")
                                                             for line in north("odd", "INPUT", 40000)]])),
        "no direction": dict(entries=pins(extra=[[line.replace(" + DIRECTION INPUT", "")
                                                  for line in north("odd", "INPUT", 40000)]])),
        "unknown direction": dict(entries=pins(extra=[[line.replace("INPUT", "SIDEWAYS")
                                                       for line in north("odd", "INPUT", 40000)]])),
        "unknown orientation": dict(entries=pins(extra=[[line.replace(") N ;", ") Q ;")
                                                         for line in north("odd", "INPUT", 40000)]])),
        "polygon shape": dict(entries=pins(extra=[[line.replace("+ LAYER met2 ( -140 -1000 ) ( 140 1000 )",
                                                                "+ POLYGON met2 ( 0 0 ) ( 1 0 ) ( 1 1 )")
                                                   for line in north("odd", "INPUT", 40000)]])),
        "pin off the die edge": dict(entries=pins(extra=[signal("inner", "INPUT", "met2", 40000, 40000,
                                                                (-140, -1000, 140, 1000))])),
        "pin outside the die": dict(entries=pins(extra=[signal("outer", "INPUT", "met2", 40000, 80500,
                                                               (-140, -1000, 140, 1000))])),
        "pin on a corner": dict(entries=pins(extra=[signal("corner", "INPUT", "met2", 140, 79000,
                                                           (-140, -1000, 140, 1000))])),
        "signal pin with two shapes": dict(entries=pins(extra=[north("twice", "INPUT", 40000)[:3]
                                                               + north("twice", "INPUT", 40000)[2:]])),
        "pin named twice": dict(entries=pins(extra=[north("clk", "INPUT", 40000)])),
        "missing terminator": dict(entries=pins(extra=[[line.rstrip(" ;") for line in north("a", "INPUT", 40000)],
                                                       north("b", "INPUT", 41000)]), count=len(pins()) + 1),
        "no UNITS": dict(entries=pins(), header=[line for line in header if not line.startswith("UNITS")]),
        "no DIEAREA": dict(entries=pins(), header=[line for line in header if not line.startswith("DIEAREA")]),
        "die as a polygon": dict(entries=pins(), header=[line if not line.startswith("DIEAREA") else
                                                         "DIEAREA ( 0 0 ) ( 100000 0 ) ( 100000 80000 ) ( 0 80000 ) ;"
                                                         for line in header]),
        "no DESIGN": dict(entries=pins(), header=[line for line in header if not line.startswith("DESIGN")]),
    }
    for case, options in malformed.items():
        path = work / "malformed.def"
        write_def(path, **options)
        status, text, log = run(path, out)
        verdict = "fails as it should" if status != 0 and not text and "FAIL" in log else "PASSES"
        if verdict == "PASSES":
            failures.append(f"malformed input passed: {case}")
        print(f"test_pin_table: {case}: {verdict}")
    empty = work / "empty.def"
    empty.write_text("")
    status, text, log = run(empty, out)
    if status == 0 or text:
        failures.append("malformed input passed: empty file")
    print(f"test_pin_table: empty file: {'fails as it should' if status != 0 and not text else 'PASSES'}")

    # Buses that must stay one row a pin
    uniform = [20000 + 920 * bit for bit in range(4)]
    unfolded = {
        "one bit moved by a track": dict(bus_x=uniform[:2] + [uniform[2] + 460, uniform[3]]),
        "two bits swapped": dict(bus_x=[uniform[0], uniform[2], uniform[1], uniform[3]]),
        "one bit missing": dict(drop=(2,)),
        "one bit on another layer": dict(bus_layer="met4"),
        "another pin between the bits": dict(bus_x=[20000 + 1840 * bit for bit in range(4)],
                                             extra=[north("between", "INPUT", 20920)]),
    }
    for case, options in unfolded.items():
        path = work / "bus.def"
        write_def(path, pins(**options))
        status, text, log = run(path, out)
        rows = bus_rows(text)
        expected = 4 - len(options.get("drop", ()))
        if status != 0:
            failures.append(f"{case}: the script failed\n{log}")
            verdict = "FAILS TO RUN"
        elif any(":" in row for row in rows) or len(rows) != expected:
            failures.append(f"{case}: bus rows {rows}")
            verdict = "FOLDED"
        else:
            verdict = f"stays {len(rows)} rows as it should"
        print(f"test_pin_table: {case}: {verdict}")

    print(f"test_pin_table: {len(malformed) + 1} malformed inputs and {len(unfolded)} uneven buses tried")
    return failures


if __name__ == "__main__":
    sys.exit(main())
