#!/usr/bin/env python3
# Totals of two extractions of one layout

import argparse
import sys
from pathlib import Path


def totals(path):
    """{net: [resistance, ground capacitance, coupling capacitance]} of a SPEF file."""
    names, nets = {}, {}
    net, section, in_map = None, None, False
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line[:1] == "*" and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                net = names.get(line.split()[1], line.split()[1])
                nets[net] = [0.0, 0.0, 0.0]
                section = None
            elif line.startswith(("*RES", "*CAP", "*CONN", "*END")):
                section = line[1:4]
            elif net is not None and section in ("RES", "CAP"):
                words = line.split()
                if section == "RES" and len(words) == 4:
                    nets[net][0] += float(words[3])
                elif section == "CAP" and len(words) == 3:
                    nets[net][1] += float(words[2])
                elif section == "CAP" and len(words) == 4:
                    nets[net][2] += float(words[3])
    if not nets:
        raise ValueError(f"{path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the resistance and capacitance of two SPEF files")
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    args = parser.parse_args()
    try:
        first, second = totals(args.first), totals(args.second)
    except (OSError, ValueError) as error:
        print(f"spef_totals: {error}", file=sys.stderr)
        return 1
    common = set(first) & set(second)
    print(f"spef_totals: {len(first)} and {len(second)} nets, {len(common)} in both")
    for index, what in enumerate(("resistance (ohm)", "ground capacitance (pF)", "coupling capacitance (pF)")):
        one = sum(first[net][index] for net in common)
        two = sum(second[net][index] for net in common)
        print(f"spef_totals: {what}: {one:.6g} against {two:.6g}, first {one / two - 1:+.1%}")
    one = sum(first[net][1] + first[net][2] for net in common)
    two = sum(second[net][1] + second[net][2] for net in common)
    print(f"spef_totals: total capacitance (pF): {one:.6g} against {two:.6g}, first {one / two - 1:+.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
