#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the sources")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = args.copy.rstrip("/")

    # Point RTL and bench files at the copy; data folders stay shared
    def moved(path):
        candidate = Path(copy) / path
        if not candidate.is_file():
            print(f"design_json: {candidate} is missing from the copy", file=sys.stderr)
            sys.exit(1)
        return str(candidate)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
