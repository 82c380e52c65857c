#!/usr/bin/env python3
# Content stamp of a flow stage

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        print("usage: stamp.py STAMP [FILE|=TEXT]...", file=sys.stderr)
        return 2
    stamp = Path(sys.argv[1])
    lines = []
    for item in sys.argv[2:]:
        if item.startswith("="):
            lines.append(f"text {hashlib.sha256(item[1:].encode()).hexdigest()} {item[1:]}")
            continue
        path = Path(item)
        if not path.is_file():
            print(f"stamp: missing input {item}", file=sys.stderr)
            return 1
        lines.append(f"file {hashlib.sha256(path.read_bytes()).hexdigest()} {item}")
    content = "\n".join(lines) + "\n"

    # Rewrite the stamp only when an input changed, so that make sees its date
    # move only then.
    if stamp.is_file() and stamp.read_text() == content:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    print(f"stamp: {stamp.name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
