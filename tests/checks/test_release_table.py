#!/usr/bin/env python3
# Bad-input test of the release table

import copy
import json
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "release_table.py"
CLOCKS_SLOW = ROOT / "runs" / "clocks" / "035_a0_clocks_slow.txt"
CLOCKS_FAST = ROOT / "runs" / "clocks" / "035_a0_clocks_fast.txt"
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
FIGURE_ROWS = 43
CLOCK_ROWS_PER_CORNER = 4


# Reports of a whole run

def report():
    figures = {
        "power_mw": 139.0247, "clock_power_mw": 18.0206, "macro_power_mw": 53.2831, "ir_drop_pct": 0.355,
        "ir_drop_mv": 6.391, "wire_length_um": 4971022.66, "vias": 745432, "placed_cells": 73635,
        "logic_cells": 62552, "cell_area_um2": 814671.33, "utilisation_pct": 78.185, "drc_violations": 0,
        "router_violations": 0, "bench_cycles": 63874.0,
    }
    for index, layer in enumerate(LAYERS):
        figures[f"wire_length_{layer}_um"] = 100000.0 * index
    for mode in MODES:
        for index, corner in enumerate(CORNERS):
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.327 + index
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.100 + index / 10
            for clock, base in (("clk", 3.573), ("ring_clk", 1.082)):
                figures[f"clock_arrival_{clock}_{mode}_{corner}_ns"] = base / (index + 1)
    return {"name": "tpcc", "top": "tpcc", "verdict": "PASS", "not_run": [], "figures": figures,
            "checks": {"slack": {"status": "pass", "items": []}}}


def changed_report():
    after = report()
    figures = after["figures"]
    figures["setup_slack_func_ss_100C_1v60_ns"] = 0.300
    figures["hold_slack_func_ss_100C_1v60_ns"] = 0.150
    figures["power_mw"] = 138.0047
    figures["wire_length_um"] += 10000
    figures["drc_violations"] = 2
    figures["clock_arrival_clk_func_ff_n40C_1v95_ns"] += 0.0004
    return after


def without(report_data, name):
    result = copy.deepcopy(report_data)
    del result["figures"][name]
    return result


def slower_clocks(text):
    # Delay the latest clk sink by 55 ps and shorten the ring_clk tree's skew
    text = text.replace("insertion delay min 3.485 mean 3.751 max 4.045, skew 0.560",
                        "insertion delay min 3.485 mean 3.760 max 4.100, skew 0.615", 1)
    return text.replace("insertion delay min 1.112 mean 1.136 max 1.156, skew 0.045",
                        "insertion delay min 1.112 mean 1.130 max 1.150, skew 0.038", 1)


# Reading the written table

def table_rows(text):
    rows = {}
    current = None
    for line in text.splitlines():
        if line.startswith("   * - "):
            current = [line[7:]]
            rows.setdefault(current[0], []).append(current)
        elif line.startswith("     -") and current is not None:
            current.append(line[7:])
    return rows


def run(work, before, after, clocks_before=(), clocks_after=(), extra=()):
    paths = {}
    for name, content in (("before.json", before), ("after.json", after)):
        path = work / name
        path.write_text(content if isinstance(content, str) else json.dumps(content))
        paths[name] = path
    options = []
    for side, texts in (("before", clocks_before), ("after", clocks_after)):
        for index, text in enumerate(texts):
            path = work / f"clocks_{side}_{index}.txt"
            path.write_text(text)
            options += [f"--clocks-{side}", str(path)]
    out = work / "table.rst"
    out.unlink(missing_ok=True)
    command = [sys.executable, str(SCRIPT), "--before", str(paths["before.json"]), "--after",
               str(paths["after.json"]), "--before-label", "1.0.1", "--after-label", "1.1", *options, *extra,
               "--out", str(out)]
    done = subprocess.run(command, capture_output=True, text=True, timeout=120)
    table = out.read_text() if out.exists() else None
    return done.returncode, done.stdout + done.stderr, table


def good_rows(table):
    rows = table_rows(table)
    wanted = {
        "Setup slack, func at ss": ["+0.327 ns", "+0.300 ns", "-0.027 ns", "worse"],
        "Hold slack, func at ss": ["+0.100 ns", "+0.150 ns", "+0.050 ns", ""],
        "Setup slack, shift at ss": ["+0.327 ns", "+0.327 ns", "none", ""],
        "Power on the workload": ["139.02 mW", "138.00 mW", "-1.02 mW (-0.73%)", ""],
        "Wire length": ["4,971,023 um", "4,981,023 um", "+10,000 um (+0.20%)", "worse"],
        "Vias": ["745,432", "745,432", "none", ""],
        "DRC violations": ["0", "2", "+2", "worse"],
        "Clock arrival of clk, func at ff": ["1.191 ns", "1.191 ns", "none", ""],
        "Insertion delay of clk, func at ss, min to max": ["3.485 to 4.045 ns", "3.485 to 4.100 ns",
                                                           "+0.000 / +0.055 ns", "worse"],
        "Skew of clk, func at ss": ["0.560 ns", "0.615 ns", "+0.055 ns", "worse"],
        "Insertion delay of ring_clk, func at ss, min to max": ["1.112 to 1.156 ns", "1.112 to 1.150 ns",
                                                                "+0.000 / -0.006 ns", ""],
        "Skew of ring_clk, func at ss": ["0.045 ns", "0.038 ns", "-0.007 ns", ""],
        "Skew of clk, func at ff": ["0.248 ns", "0.248 ns", "none", ""],
    }
    problems = []
    for label, cells in wanted.items():
        found = rows.get(label)
        if not found or len(found) != 1:
            problems.append(f"{label}: {len(found or [])} rows")
        elif found[0][1:] != cells:
            problems.append(f"{label}: {found[0][1:]}, wanted {cells}")
    count = sum(len(entries) for label, entries in rows.items() if label != "Figure")
    if count != FIGURE_ROWS + 2 * CLOCK_ROWS_PER_CORNER:
        problems.append(f"{count} rows, wanted {FIGURE_ROWS + 2 * CLOCK_ROWS_PER_CORNER}")
    marked = sum(1 for entries in rows.values() for row in entries if row[-1] == "worse")
    if marked != 5:
        problems.append(f"{marked} rows marked worse, wanted 5")
    if ".. Generated by flow/release_table.py" not in table or "Generated by ``flow/release_table.py --before" \
            not in table:
        problems.append("no generated-by header with the command")
    return problems


def main():
    slow = CLOCKS_SLOW.read_text()
    fast = CLOCKS_FAST.read_text()
    print(f"test_release_table: clock reports {CLOCKS_SLOW.relative_to(ROOT)} and {CLOCKS_FAST.relative_to(ROOT)}")
    before = report()
    after = changed_report()
    clocks = ([slow, fast], [slower_clocks(slow), fast])
    bad_figure = changed_report()
    bad_figure["figures"]["power_mw"] = "139.0"
    partial = changed_report()
    partial["not_run"] = ["drc"]
    other = changed_report()
    other["name"] = "tpcc_b0"
    no_figures = changed_report()
    no_figures["figures"] = {}
    no_section = changed_report()
    del no_section["figures"]

    # Each case: name, inputs, and the line that must appear; None for a pass
    cases = [
        ("good input", (before, after, *clocks), (), None),
        ("missing figure", (before, without(after, "macro_power_mw"), *clocks), (),
         "missing figures: macro_power_mw (after)"),
        ("missing figure on both sides", (without(before, "vias"), without(after, "vias")), (),
         "vias (before and after)"),
        ("missing figure listed as optional", (before, without(after, "macro_power_mw")),
         ("--optional", "macro_power_mw"), "not given"),
        ("optional name the table has not", (before, after), ("--optional", "macro_power"),
         "--optional names figures the table has not: macro_power"),
        ("report.json with empty figures", (before, no_figures), (), "after.json: no figures"),
        ("report.json without figures", (no_section, after), (), "before.json: no figures"),
        ("report.json that is not JSON", (before, "{\"name\": "), (), "after sign-off report"),
        ("figure that is not a number", (before, bad_figure), (), "figure power_mw is '139.0', not a number"),
        ("report of a partial run", (before, partial), (), "is not of a whole run"),
        ("reports of two configurations", (before, other), (), "tpcc before and tpcc_b0 after"),
        ("unparsed clock summary", (before, after, [slow], [slow.replace("insertion delay min", "insertion min", 1)]),
         (), "unparsed clock line: clk: 11454 sinks, insertion min"),
        ("clock report without a title", (before, after, [slow], ["\n".join(slow.splitlines()[1:])]), (),
         "no 'clock tree of' title line"),
        ("clock report without ring_clk", (before, after, [slow], [slow.split("\nring_clk:")[0]]), (),
         "no summary line of ring_clk"),
        ("clock report with an unreached sink", (before, after, [slow], [slow + "unreached u_a.q_reg/CLK\n"]), (),
         "sinks without a clock arrival"),
        ("empty clock report", (before, after, [slow], [""]), (), "empty"),
        ("clock reports of different corners", (before, after, [slow], [fast]), (), "without a partner"),
    ]

    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        for name, inputs, extra, expected in cases:
            start = time.monotonic()
            status, output, table = run(work, *inputs, extra=extra)
            seconds = time.monotonic() - start
            problems = []
            if name == "good input":
                if status != 0 or table is None:
                    problems.append(f"exit {status}, table {'written' if table else 'not written'}")
                else:
                    problems += good_rows(table)
            elif name == "missing figure listed as optional":
                row = table_rows(table or "").get("SRAM power (``macro_power_mw``)")
                if status != 0 or row != [["SRAM power (``macro_power_mw``)", "53.28 mW", "not given", "", ""]]:
                    problems.append(f"exit {status}, row {row}")
            else:
                if status != 1:
                    problems.append(f"exit {status}")
                if expected not in output:
                    problems.append(f"no {expected!r}")
                if table is not None:
                    problems.append("the table was written")
            if problems:
                failed += 1
                lines = [line for line in output.splitlines() if "FAIL" in line or "Error" in line]
                print(f"test_release_table: FAIL {name}: {'; '.join(problems)}; {lines[:3]}")
            else:
                passed += 1
                print(f"test_release_table: PASS {name} (exit {status}, {seconds:.2f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
