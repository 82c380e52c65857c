#!/usr/bin/env python3
# Register bits whose reset value differs between two synthesized netlists

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*sky130_fd_sc_hd__(\w+?)_\d+\s+(\\\S+|\S+)\s*\(")
RESET_KIND = {"dfrtp": 0, "dfrtn": 0, "dfstp": 1, "dfbbp": None, "dfxtp": None, "dfxbp": None}


def registers(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = CELL.match(line)
        if not match or not match.group(1).startswith("df"):
            continue
        kind = match.group(1)
        if kind not in RESET_KIND:
            sys.exit(f"reset_changes: {path}: flip-flop {kind} has no known reset kind")
        name = match.group(2).lstrip("\\")
        base = re.sub(r"\$_\w+_$", "", name)
        if base in found:
            sys.exit(f"reset_changes: {path}: register {base} appears twice")
        found[base] = (name, kind, RESET_KIND[kind])
    if not found:
        sys.exit(f"reset_changes: {path}: no flip-flop found")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = registers(args.before)
    after = registers(args.after)
    print(f"reset_changes: {len(before)} registers before, {len(after)} after")

    # A metal-only change can move no register, so both sets must be equal
    missing = sorted(set(before) ^ set(after))
    if missing:
        sys.exit(f"reset_changes: registers in one netlist only: {' '.join(missing[:10])}")

    rows = []
    for base in sorted(before):
        name, kind, reset = before[base]
        _, new_kind, new_reset = after[base]
        if reset is None or new_reset is None:
            if kind != new_kind:
                sys.exit(f"reset_changes: {base} changes from {kind} to {new_kind}, not a reset change")
            continue
        if reset != new_reset:
            rows.append(f"{name}\t{reset}\t{new_reset}")
    with open(args.out, "w") as stream:
        stream.write("# register\tbefore\tafter\n")
        for row in rows:
            stream.write(row + "\n")
    print(f"reset_changes: {len(rows)} register bits change their reset value")
    if not rows:
        sys.exit("reset_changes: no register changes its reset value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
