#!/usr/bin/env python3
# Stepping A1: the register bits that trade flops in the ECO stage's table
# (rows of kind "flop") must be those that A1's sign-off configuration lists
# under [[retimed]], since the comparison with the RTL matches those by their
# logic and every other register by its name. Fails on any difference, or on
# a table or configuration that cannot be read.

import argparse
import sys
import tomllib
from pathlib import Path


def traded_bits(text):
    """Register bits of kind "flop" in the ECO stage's table, by RTL name"""
    rows = [row for row in text.splitlines() if row.strip()]
    if not rows:
        raise ValueError("the table is empty")
    header = rows[0].split("\t")
    for column in ("register", "kind"):
        if column not in header:
            raise ValueError(f"the table has no {column} column")
    if len(rows) == 1:
        raise ValueError("the table names no changed bit")
    bits = set()
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"line {number} has {len(fields)} fields, not {len(header)}")
        if fields[header.index("kind")] == "flop":
            # u_ring.u_regs.cfg_car_ki\[0\]$_DFFE_PN0P_ -> u_ring.u_regs.cfg_car_ki[0]
            bits.add(fields[header.index("register")].replace("\\", "").split("$")[0])
    return bits


def listed_bits(text):
    config = tomllib.loads(text)
    entries = config.get("retimed", [])
    return {name for entry in entries for name in entry.get("registers", [])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bits", required=True, help="bits.tsv of A1's ECO stage")
    parser.add_argument("--config", required=True, help="A1's sign-off configuration")
    args = parser.parse_args()
    try:
        traded = traded_bits(Path(args.bits).read_text())
        listed = listed_bits(Path(args.config).read_text())
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"a1_retimed: FAIL {error}")
        return 1
    missing = sorted(traded - listed)
    extra = sorted(listed - traded)
    for name in missing:
        print(f"a1_retimed: FAIL {name} trades flops but is not listed under [[retimed]]")
    for name in extra:
        print(f"a1_retimed: FAIL {name} is listed under [[retimed]] but keeps its flop")
    if missing or extra:
        return 1
    print(f"a1_retimed: PASS {len(traded)} bits trade flops, the same {len(listed)} listed under [[retimed]]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
