#!/usr/bin/env python3
# Bad-input test of the LEF pin comparison

import argparse
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "compare_lef_pins.py"
LEF = ROOT / "handoff" / "tpcc_a0.lef"
# The kit's manufacturing grid, the smallest move a layout can make
GRID_UM = 0.005


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"test_compare_lef_pins: no PIN {name} in the LEF")
    return match


def edit_pin(text, name, change):
    match = pin_block(text, name)
    block = change(match.group(0))
    if block == match.group(0):
        raise SystemExit(f"test_compare_lef_pins: the edit of PIN {name} changed nothing")
    return text[:match.start()] + block + text[match.end():]


def move_first_rect(block, dy):
    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} {y0 + dy:.3f} {x1:g} {y1 + dy:.3f} ;"
    return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block, count=1)


def copy_pin(text, name, new_name):
    block = pin_block(text, name).group(0)
    copy = block.replace(f"  PIN {name}\n", f"  PIN {new_name}\n").replace(f"  END {name}\n", f"  END {new_name}\n")
    copy = move_first_rect(copy, 100.0)
    return text.replace(block, block + copy, 1)


def raise_gate_area(block):
    def raise_value(match):
        return f"{match.group(1)}{float(match.group(2)) + 0.05:.6f}"
    return re.sub(r"(ANTENNAGATEAREA )(\S+)", raise_value, block, count=1)


def without_pins(text):
    return re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)


def run(work, base_text, built_text, options=None):
    (work / "base.lef").write_text(base_text)
    (work / "built.lef").write_text(built_text)
    if options is None:
        options = ["--base", str(work / "base.lef")]
    command = [sys.executable, str(SCRIPT), *options, "--built", str(work / "built.lef")]
    done = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description="Bad-input test of flow/compare_lef_pins.py.")
    parser.add_argument("--lef", type=Path, default=LEF, help="LEF abstract to build the pairs from")
    args = parser.parse_args()
    print(f"test_compare_lef_pins: reading {args.lef}")
    base = args.lef.read_text()
    pins = len(re.findall(r"^  PIN ", base, re.M))
    clean = f"PASS ({pins} pins, 0 differences)"
    try:
        committed = str(args.lef.resolve().relative_to(ROOT))
    except ValueError:
        committed = None

    # Build each pair and the line that must appear
    cases = [
        ("the same LEF", base, None, clean),
        ("pin moved by one grid step",
         edit_pin(base, "can_tdata[0]", lambda block: move_first_rect(block, GRID_UM)), None,
         ("DIFF can_tdata[0]: shape RECT met3 ", f"moved by (0, {GRID_UM}) um")),
        ("pin removed", edit_pin(base, "rx_tvalid", lambda block: ""), None, "DIFF rx_tvalid: missing in built"),
        ("pin added", copy_pin(base, "rx_tvalid", "spare_in"), None,
         "DIFF spare_in: in built only, base lacks it"),
        ("layer changed",
         edit_pin(base, "clk", lambda block: block.replace("      LAYER met2 ;", "      LAYER met3 ;")), None,
         "DIFF clk: layer met3, base has met2"),
        ("direction changed",
         edit_pin(base, "clk", lambda block: block.replace("DIRECTION INPUT", "DIRECTION OUTPUT")), None,
         "DIFF clk: DIRECTION OUTPUT, base has INPUT"),
        ("use changed", edit_pin(base, "VSS", lambda block: block.replace("USE GROUND", "USE POWER")), None,
         "DIFF VSS: USE POWER, base has GROUND"),
        ("supply strap shortened",
         edit_pin(base, "VDD", lambda block: re.sub(r"(RECT\s+\S+ \S+ )(\S+)", lambda m: m.group(1) + "2400",
                                                     block, count=1)), None,
         "DIFF VDD: shape RECT met5"),
        ("unparsed PIN block, RECT of three numbers",
         edit_pin(base, "scan_en", lambda block: re.sub(r"(RECT\s+\S+ \S+ \S+) \S+ ;", r"\1 ;", block)), None,
         "DIFF built unparsed: scan_en, PORT at"),
        ("unparsed PIN block, no END",
         edit_pin(base, "scan_en", lambda block: block.replace("  END scan_en\n", "")), None,
         "DIFF built unparsed: PIN scan_en"),
        ("unparsed PIN block, unknown statement",
         edit_pin(base, "scan_en", lambda block: block.replace("    USE SIGNAL ;", "    USE SIGNAL ;\n    FOO 1 ;")),
         None, "unknown PIN statement 'FOO'"),
        ("empty built file", "", None, "FAIL cannot read built"),
        ("missing base file", base, ["--base", "/nonexistent/base.lef"], "FAIL cannot read base /nonexistent/base.lef"),
        ("LEF without pins", without_pins(base), None, "has no pins"),
        ("antenna change alone", edit_pin(base, "clk", raise_gate_area), None,
         ("ANTENNA clk: OXIDE1 ANTENNAGATEAREA LAYER met2 ", "reported and not failed")),
        ("base read from git", base, ["--base-commit", "HEAD", "--path", committed], clean),
        ("base from an unknown commit", base, ["--base-commit", "0000000", "--path", committed],
         f"FAIL cannot read base 0000000:{committed}"),
    ]
    passing = {"the same LEF", "antenna change alone", "base read from git"}

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        for name, built, options, expected in cases:
            start = time.monotonic()
            if options and committed is None:
                print(f"test_compare_lef_pins: FAIL {name}: {args.lef} is not in the repository")
                failed += 1
                continue
            status, output = run(work, base, built, options)
            seconds = time.monotonic() - start
            wanted = expected if isinstance(expected, tuple) else (expected,)
            found = all(text in output for text in wanted)
            if name in passing:
                ok = status == 0 and found and clean in output
            else:
                ok = status == 1 and found and "PASS" not in output
            if ok:
                passed += 1
                print(f"test_compare_lef_pins: PASS {name} (exit {status}, {seconds:.2f} s)")
            else:
                failed += 1
                lines = [line for line in output.splitlines() if "DIFF" in line or "FAIL" in line
                         or "PASS" in line or "ANTENNA" in line or "Error" in line]
                print(f"test_compare_lef_pins: FAIL {name}: exit {status}, wanted {expected!r}; {lines[:4]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
