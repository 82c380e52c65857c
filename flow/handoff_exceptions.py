#!/usr/bin/env python3
# Top-level bounds of the exception ports

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import check_views  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the path delay bounds that a top applies to the exception ports")
    parser.add_argument("--flat", action="append", required=True, help="MODE:CORNER=port timing report")
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    try:
        for entry in args.flat:
            key, _, path = entry.partition("=")
            mode, _, corner = key.partition(":")
            if not path or not corner:
                raise check_views.ViewError(f"--flat {entry} is not MODE:CORNER=FILE")
            found = check_views.exception_figures(check_views.flat_sections(Path(path).read_text(), path))
            if not found:
                raise check_views.ViewError(f"{path} holds no path under a delay bound")

            # Round the internal delay up to the picosecond, so that the budget
            # left to the top is never larger than the block allows
            for port, (internal, bound) in sorted(found.items(), key=lambda item: check_views.port_order(item[0])):
                internal = math.ceil(round(internal * 1000, 6)) / 1000
                rows.append((mode, corner, port, bound, internal, bound - internal))
            print(f"handoff_exceptions: {mode} at {corner}: {len(found)} ports from {path}")
    except (OSError, check_views.ViewError) as error:
        print(f"handoff_exceptions: {error}", file=sys.stderr)
        return 1

    header = ", ".join(f'"{column}"' for column in check_views.EXCEPTION_HEADINGS)
    lines = [f".. {args.header}", "", f".. csv-table:: Path delay bounds of stepping {args.stepping}",
             f"   :header: {header}", ""]
    lines += [f"   {mode}, {corner}, {port}, {bound:.3f}, {internal:.3f}, {budget:.3f}"
              for mode, corner, port, bound, internal, budget in rows]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_exceptions: wrote {len(rows)} bounds to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
