#!/usr/bin/env python3
# Headers and obstructions of the hand-off abstracts

import argparse
import re
import sys
from pathlib import Path


def lef_obstructions(lines, kept):
    """Keeps the OBS layers in kept and drops the others with their shapes."""
    out = []
    inside = False
    keep = True
    found = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
            out.append(line)
            continue
        if inside and words[:1] == ["END"]:
            inside = False
            keep = True
            out.append(line)
            continue
        if inside and words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
            keep = layer in kept
            if keep:
                found.add(layer)
        if not inside or keep:
            out.append(line)
    missing = [layer for layer in kept if layer not in found]
    if missing:
        raise ValueError(f"the abstract has no obstruction on {', '.join(missing)}")
    return out


def main():
    parser = argparse.ArgumentParser(description="Set the header of a hand-off LEF or Liberty file")
    parser.add_argument("kind", choices=["lef", "lib"])
    parser.add_argument("raw", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--header", required=True)
    parser.add_argument("--obstruct", nargs="+", default=[], help="LEF layers whose obstructions are kept")
    args = parser.parse_args()

    lines = args.raw.read_text().splitlines()

    # Replace the writer's own header with the project's
    if args.kind == "lef":
        while lines and lines[0].startswith("#"):
            lines.pop(0)
        head = f"# {args.header}"
    else:
        while lines and re.fullmatch(r"\s*/\*.*\*/\s*", lines[0]):
            lines.pop(0)
        head = f"/* {args.header} */"
    if not lines:
        print(f"handoff_abstract: {args.raw} is empty", file=sys.stderr)
        return 1

    if args.kind == "lef":
        try:
            lines = lef_obstructions(lines, args.obstruct)
        except ValueError as error:
            print(f"handoff_abstract: {args.raw}: {error}", file=sys.stderr)
            return 1

    args.out.write_text("\n".join([head] + lines) + "\n")
    print(f"handoff_abstract: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
