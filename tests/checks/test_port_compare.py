#!/usr/bin/env python3
# Bad-input test of the port log comparison

import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "mutants"))

import port_compare  # noqa: E402

LOG = ["c 100 0 0 000000 0 00\n", "r 120 1 21\n", "c 113 1 1 000000 0 00\n", "c 700 0 1 0a1b2c 1 00\n",
       "divider starts 3, quotient reads 3\n"]


def main():
    cases = []
    with tempfile.TemporaryDirectory(prefix="port-compare-") as scratch:
        folder = Path(scratch)
        reference = folder / "reference.ports"
        reference.write_text("".join(LOG))

        # Equal logs, one changed sample, one missing line
        same = folder / "same.ports"
        same.write_text("".join(LOG))
        changed = folder / "changed.ports"
        changed.write_text("".join(LOG[:3] + ["c 700 0 1 0a1b2d 1 00\n"] + LOG[4:]))
        short = folder / "short.ports"
        short.write_text("".join(LOG[:4]))

        cases.append(("equal logs", port_compare.first_difference(reference, same) is None))
        found = port_compare.first_difference(reference, changed)
        cases.append(("one can_tdata bit changed", found is not None and found[0] == 4))
        found = port_compare.first_difference(reference, short)
        cases.append(("a line missing at the end", found is not None and found[0] == 5))

    for label, ok in cases:
        print(f"test-port-compare: {label}: {'as expected' if ok else 'NOT as expected'}")
    failed = [label for label, ok in cases if not ok]
    if failed:
        print(f"test-port-compare: FAIL: {len(failed)} of {len(cases)} cases not as expected")
        return 1
    print(f"test-port-compare: PASS: {len(cases)} of {len(cases)} cases as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
