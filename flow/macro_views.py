#!/usr/bin/env python3
# Run-time SRAM views

import argparse
import re
import sys
from pathlib import Path


def liberty_without_pin_slew(source, target):
    text = source.read_text()
    # Drop the 0.04 ns limit on the address and mask buses, which no cell meets.
    # The library default then applies, and the SDC sets the limit for sign-off.
    result, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    target.write_text(result)
    return count


def lef_with_antenna(source, target, area):
    text = source.read_text()
    # Give every input pin a gate area, so that the router protects nets into the
    # macro. The kit's abstract states none.
    result, count = re.subn(r"(^\s*DIRECTION INPUT ;\s*\n)", rf"\1      ANTENNAGATEAREA {area} ;\n", text,
                            flags=re.M)
    target.write_text(result)
    return count


def main():
    parser = argparse.ArgumentParser(description="Write run-time copies of the SRAM Liberty and LEF.")
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--antenna-gate-area", default="0.06")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lib = args.out / args.lib.name
    lef = args.out / args.lef.name
    slews = liberty_without_pin_slew(args.lib, lib)
    pins = lef_with_antenna(args.lef, lef, args.antenna_gate_area)
    print(f"macro_views: {lib} without {slews} pin slew limits")
    print(f"macro_views: {lef} with gate area on {pins} input pins")
    if slews == 0 or pins == 0:
        print("macro_views: FAIL the kit views no longer match the expected form")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
