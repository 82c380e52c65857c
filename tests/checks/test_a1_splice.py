#!/usr/bin/env python3
# Bad-input test of stepping A1's splice of rerouted nets (flow/a1_splice.py)
#
# Small DEFs: a start layout, the patch (one changed net without wires), the
# router's result, and the lists of changed, removed and released nets. The
# good case must pass and take the changed net's and the moved released net's
# wiring; each bad case must fail with its own message.

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "a1_splice.py"
ALLOWED = "li1,mcon,met1,via,met2,via2,met3,via3,met4"


def net(name, pins, wires=None):
    text = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL"
    if wires:
        text += "\n      + ROUTED " + "\n      NEW ".join(wires)
    return text + " ;"


def design(nets):
    return ("VERSION 5.8 ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


HELD = net("held", [("u3", "X"), ("u4", "A")], ["met1 ( 0 0 ) ( 500 * )"])
FREE_START = net("free", [("u5", "X"), ("u6", "A")], ["met2 ( 1000 0 ) ( * 800 )"])
FREE_MOVED = net("free", [("u5", "X"), ("u6", "A")], ["met2 ( 1000 0 ) ( * 400 ) M1M2_PR ( 1000 400 )",
                                                       "met1 ( 1000 400 ) ( 1400 * )"])
CHANGED_START = net("chg", [("u1", "X"), ("u2", "A")], ["met3 ( 0 2000 ) ( 900 * )"])
CHANGED_PATCHED = net("chg", [("s1", "Y"), ("u2", "A")], ["met3 ( 0 2000 ) ( 900 * )"])
CHANGED_ROUTED = net("chg", [("s1", "Y"), ("u2", "A")], ["met2 ( 300 2000 ) ( * 2600 )"])


def run(folder, start, patched, routed, changed, removed, released):
    paths = {}
    for key, text in (("start", design(start)), ("patched", design(patched)), ("routed", design(routed)),
                      ("nets", "\n".join(changed) + "\n"), ("removed", "\n".join(removed)),
                      ("released", "\n".join(released) + "\n")):
        paths[key] = folder / f"{key}.txt"
        paths[key].write_text(text)
    out = folder / "spliced.def"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--start-def", str(paths["start"]), "--patched-def", str(paths["patched"]),
         "--routed-def", str(paths["routed"]), "--nets", str(paths["nets"]), "--removed", str(paths["removed"]),
         "--released", str(paths["released"]), "--allowed", ALLOWED, "--out", str(out),
         "--layers-out", str(folder / "layers.tsv")],
        capture_output=True, text=True)
    return result, out


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        start = [HELD, FREE_START, CHANGED_START]
        patched = [HELD, FREE_START, CHANGED_PATCHED]
        routed = [HELD, FREE_MOVED, CHANGED_ROUTED]

        result, out = run(folder, start, patched, routed, ["chg"], [], ["free"])
        spliced = out.read_text() if out.exists() else ""
        good = (result.returncode == 0 and "1 of them moved by the router" in result.stdout
                and "( 1400 * )" in spliced and "( * 2600 )" in spliced and "( 500 * )" in spliced)
        print(f"{'ok  ' if good else 'FAIL'} good case: exit {result.returncode}")
        failures += not good

        cases = [
            ("released net with other pins",
             (start, patched, [HELD, net("free", [("u5", "X"), ("u7", "A")], ["met2 ( 1000 0 ) ( * 400 )"]),
                               CHANGED_ROUTED], ["chg"], [], ["free"]),
             "released net free has other pins"),
            ("released net that lost its wires",
             (start, patched, [HELD, net("free", [("u5", "X"), ("u6", "A")]), CHANGED_ROUTED], ["chg"], [], ["free"]),
             "released net free lost its wires"),
            ("released net also changed",
             (start, patched, routed, ["chg", "free"], [], ["free"]),
             "released nets also changed or removed"),
            ("held net that differs from the start",
             (start, [net("held", [("u3", "X"), ("u4", "A")], ["met1 ( 0 0 ) ( 600 * )"]), FREE_START,
                      CHANGED_PATCHED], routed, ["chg"], [], ["free"]),
             "nets outside the change differ from the start"),
            ("released net moved onto a held layer",
             (start, patched, [HELD, net("free", [("u5", "X"), ("u6", "A")], ["met5 ( 1000 0 ) ( * 800 )"]),
                               CHANGED_ROUTED], ["chg"], [], ["free"]),
             "layers outside the allowed ones changed: met5"),
        ]
        for label, args, message in cases:
            result, _ = run(folder, *args)
            caught = result.returncode != 0 and message in (result.stderr + result.stdout)
            print(f"{'ok  ' if caught else 'FAIL'} {label}: exit {result.returncode}, "
                  f"{(result.stderr or result.stdout).strip().splitlines()[-1] if (result.stderr or result.stdout).strip() else 'no output'}")
            failures += not caught
    total = 1 + len(cases)
    print(f"test_a1_splice: {total - failures} of {total} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
