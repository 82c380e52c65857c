#!/usr/bin/env python3
# Bad-input test of the stepping table

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "stepping_table.py"
STRIP = 10.0
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SIGNOFF_NAMES = {"A0": "tpcc", "B0": "tpcc_b0", "A1": "tpcc_a1"}
A1_KEPT = ("base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline")
SETUP_SLACK = {"A0": 0.321, "B0": 0.123, "A1": 0.299}


# Fake inputs of a small block

def figures(stepping):
    width = 200.0 - STRIP if stepping == "B0" else 200.0
    values = {
        "die_width_um": width, "die_height_um": 100.0, "die_area_um2": width * 100.0,
        "core_width_um": width - 20.0, "core_height_um": 80.0, "core_area_um2": (width - 20.0) * 80.0,
        "die_aspect": width / 100.0, "utilisation_pct": 60.5 if stepping == "A0" else 63.25,
        "placed_cells": 1234, "cell_area_um2": 5678.0, "macro_area_um2": 2000.0,
        "clock_latency_ns": 1.5, "clock_skew_ns": 0.2, "port_skew_ns": 0.1, "clock_slew_ps": 120.0,
        "power_mw": 12.34, "clock_power_mw": 2.5, "ir_drop_pct": 0.25, "ir_drop_mv": 4.5,
        "wire_length_um": 123456.0, "wire_length_li1_um": 0.0, "wire_length_met1_um": 50000.0,
        "wire_length_met2_um": 40000.0, "wire_length_met3_um": 33456.0, "wire_length_met4_um": 0.0,
        "vias": 9876, "router_violations": 0, "drc_violations": 0,
    }
    for mode in MODES:
        for corner in CORNERS:
            values[f"setup_slack_{mode}_{corner}_ns"] = SETUP_SLACK[stepping]
            values[f"hold_slack_{mode}_{corner}_ns"] = 0.111
    if stepping == "B0":
        values.update(cells_added=71, cells_removed=72, cells_resized=73, cells_moved=74, nets_rerouted=75)
    if stepping == "A1":
        values.update(cells_added=0, cells_removed=0, cells_resized=0, cells_moved=0, nets_rerouted=26)
    return values


def report(stepping):
    frozen = {"status": "n/a", "items": [], "notes": ["the configuration freezes nothing"]}
    if stepping == "B0":
        frozen = {"status": "pass", "items": [{"name": "logic", "status": "pass", "text": "0 changes"}],
                  "notes": []}
    if stepping == "A1":
        frozen = {"status": "pass", "notes": [],
                  "items": [{"name": name, "status": "pass", "text": "0 changes"} for name in A1_KEPT]}
    return {"name": SIGNOFF_NAMES[stepping], "top": "tpcc", "verdict": "PASS", "not_run": [],
            "figures": figures(stepping), "checks": {"frozen": frozen, "slack": {"status": "pass", "items": []}}}


def clock_report(stepping, corner, read_table=True, wires="extracted /fake/parasitics/ss.spef", unreached=False):
    base = (1.0 if corner == "slow" else 0.5) + (0.01 if stepping == "A1" else 0.0)
    lines = [f"clock tree of 6_final.odb, mode func, corner {corner}, {wires}",
             "arrivals of rising edges at sink clock pins (ns)", "",
             f"clk: 100 sinks, insertion delay min {base:.3f} mean {base + 0.1:.3f} max {base + 0.2:.3f}, skew 0.200",
             "  unit      sinks      min     mean      max"]
    if unreached:
        lines.append("unreached u_a.q_reg/CLK")
    for bank in range(8):
        for port, offset in (("clk0", 0.01), ("clk1", 0.02)):
            lines.append(f"  macro {base + offset + bank / 1000:8.3f} u_win.g_bank[{bank}].u_sram.u_macro/{port}")
    lines += ["", f"ring_clk: 20 sinks, insertion delay min {base / 2:.3f} mean {base / 2 + 0.01:.3f} "
              f"max {base / 2 + 0.02:.3f}, skew 0.020"]
    if read_table:
        lines += ["", "read registers (loads of dout1) against the bank's clk1 (ns)",
                  "  bank     clk1   regs      min      max    ahead"]
        for bank in range(8):
            clk1 = base + 0.02 + bank / 1000
            ahead = 0.05 - bank / 100
            lines.append(f"  {bank:<4} {clk1:8.3f} {32:6d} {clk1 - ahead:8.3f} {clk1 - ahead + 0.004:8.3f} "
                         f"{ahead:8.3f}")
    return "\n".join(lines) + "\n"


def pin_report(east_misses=0):
    rows = {"north": (4, 0), "south": (5, 0), "west": (3, 0), "east": (6, east_misses)}
    lines = ["side     pins  misses"]
    lines += [f"{side:<7} {pins:>5} {misses:>7}" for side, (pins, misses) in rows.items()]
    lines.append(f"{'total':<7} {sum(p for p, _ in rows.values()):>5} {sum(m for _, m in rows.values()):>7}")
    if east_misses:
        lines.append("MISS east q[0]: x 180 um, expected 190 um (A0's x less the strip)")
        lines.append(f"FAIL {east_misses} of 18 pins missed, 0 outline or file checks missed")
    else:
        lines.append("PASS 18 pins checked, 2 supply pins by name only")
    return "\n".join(lines) + "\n"


def floorplan(stepping):
    width = 200.0 if stepping == "A0" else 200.0 - STRIP
    return {
        "stepping": stepping, "die": [0, 0, width, 100.0], "core": [10.0, 10.0, width - 10.0, 90.0],
        "utilization": 0.42 if stepping == "A0" else 0.47, "strip_um": STRIP, "macro_size_um": [40.0, 30.0],
        "channels_x_um": [5.0, 5.5], "channels_y_um": [6.0, 6.0], "south_band_um": 20.0,
        "macros": [{"bank": bank, "x": 15.0 + 45.0 * (bank % 3), "y": 50.0 if bank < 3 else 15.0, "orient": "R0"}
                   for bank in range(8)],
        "regions": {"u_core": [[10.0, 10.0, width - 10.0, 40.0]], "u_side": [[150.0, 40.0, width - 10.0, 90.0]],
                    "u_west": [[10.0, 40.0, 60.0, 90.0]]},
        "failures": [],
    }


def route_log(overflow=321):
    return "\n".join([
        "[INFO GRT-0096] Final congestion report:",
        "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion",
        "-" * 87,
        "met1                100            90           90.00%             3 /  0 / 300",
        "-" * 87,
        f"Total               400           300           75.00%             3 /  1 / {overflow}",
        "",
    ]) + "\n"


def write_build(build, change=None, a1=False):
    inputs = {}
    for stepping in ("A0", "B0"):
        name = "tpcc" if stepping == "A0" else "tpcc_b0"
        inputs[f"signoff/{name}/report.json"] = json.dumps(report(stepping))
        for corner in ("slow", "fast"):
            inputs[f"flow/checks/{stepping}/clocks_{corner}.txt"] = clock_report(stepping, corner)
        inputs[f"flow/floorplan/{stepping}/floorplan.json"] = json.dumps(floorplan(stepping))
        inputs[f"congestion/{stepping}/global/router.log"] = route_log(321 if stepping == "A0" else 456)
    inputs["compare_pins.txt"] = pin_report()

    # A1 has no floorplan or global route of its own
    if a1:
        inputs["signoff/tpcc_a1/report.json"] = json.dumps(report("A1"))
        for corner in ("slow", "fast"):
            inputs[f"flow/checks/A1/clocks_{corner}.txt"] = clock_report("A1", corner)
    if change:
        change(inputs)
    for relative, text in inputs.items():
        if text is None:
            continue
        path = build / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def run(build, out, a1=False, extra=()):
    if out.exists():
        out.unlink()
    command = [sys.executable, str(SCRIPT), "--run-a0", "901", "--run-b0", "902", "--build", str(build),
               "--out", str(out)]
    if a1:
        command += ["--run-a1", "903"]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, out.read_text() if out.exists() else "", result.stdout + result.stderr


# Changes to the good inputs

def edit_json(relative, edit):
    def change(inputs):
        data = json.loads(inputs[relative])
        edit(data)
        inputs[relative] = json.dumps(data)
    return change


def set_text(relative, text):
    def change(inputs):
        inputs[relative] = text
    return change


def move_bank(data):
    data["macros"][2]["x"] += 1.0


def set_frozen_item(name, status, text):
    def edit(data):
        for item in data["checks"]["frozen"]["items"]:
            if item["name"] == name:
                item.update(status=status, text=text)
    return edit


def drop_frozen_item(name):
    def edit(data):
        items = data["checks"]["frozen"]["items"]
        items[:] = [item for item in items if item["name"] != name]
    return edit


def clear(build):
    if build.exists():
        for path in sorted(build.rglob("*"), reverse=True):
            path.unlink() if path.is_file() else path.rmdir()


def main():
    with tempfile.TemporaryDirectory(prefix="stepping_table_") as folder:
        failures = check(Path(folder))
    for failure in failures:
        print(f"test_stepping_table: FAIL {failure}")
    print(f"test_stepping_table: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


def check(work):
    failures = []
    out = work / "table.rst"

    # Correct input
    build = work / "good"
    write_build(build)
    status, text, log = run(build, out)
    wanted = ["Generated by flow/stepping_table.py", "Runs 901 (A0) and 902 (B0)", "signoff/tpcc_b0/report.json",
              "200.00 x 100.00 um (0.020 mm2)", "190.00 x 100.00 um (0.019 mm2)", "10.00 um", "42.0%", "47.0%",
              "60.5%", "63.2%", "6, each moved west by 10.00 um in A0's order, 0 misses", "the same 8 origins",
              "east edge 10.00 um further west", "1.000 / 1.100 / 1.200 ns, skew 0.200 ns, 100 sinks",
              "-0.020 ns (bank 7) to +0.050 ns (bank 0)", "logic pass (0 changes)", "   * - Cells moved", "74",
              "+0.321 ns", "+0.123 ns", "0.123 m", "Wire length on met3", "0.033 m", "9,876", "321", "456",
              "12.34 mW", "0.250% (4.50 mV)", "sign-off ``slack``, runs 901 (A0) and 902 (B0)",
              "``clocks_fast.txt`` at ff", "``/fake/parasitics/ss.spef``"]
    missing = [item for item in wanted if item not in text]
    empty = [line for line in text.splitlines() if line.strip() in ("* -", "-")]
    if status != 0 or missing or empty or "A1" in text:
        failures.append(f"good input: status {status}, missing {missing}, {len(empty)} empty cells, "
                        f"A1 {'shown' if 'A1' in text else 'not shown'}\n{log}")
    print(f"test_stepping_table: good input {'passes' if not failures else 'FAILS'}")

    # Correct input with A1
    count = len(failures)
    build = work / "good_a1"
    write_build(build, a1=True)
    status, text, log = run(build, out, a1=True)
    wanted = ["Runs 901 (A0), 902 (B0) and 903 (A1)", "signoff/tpcc_a1/report.json", "flow/checks/A1/clocks_fast.txt",
              "A1 floorplan: " + str(build / "flow/floorplan/A0/floorplan.json"), "   :widths: 28 18 18 18 18",
              "   * - Figure\n     - A0\n     - B0\n     - A1\n     - From",
              "     - 6, A0's shapes and order\n", "     - 2, A0's shapes\n",
              "pin comparison, runs 901 (A0) and 902 (B0); sign-off ``frozen``, run 903",
              "Changes of B0 and A1 against their start", "base_layers pass (0 changes)", "outline pass (0 changes)",
              "   * - Cells moved\n     - start layout\n     - 74\n     - 0\n",
              "   * - Nets routed again\n     - start layout\n     - 75\n     - 26\n",
              "+0.299 ns", "1.010 / 1.110 / 1.210 ns, skew 0.200 ns, 100 sinks",
              "   * - Strip taken from the east edge\n     - none\n     - 10.00 um\n     - none\n",
              "     - 321\n     - 456\n     - A0's (only the changed nets are routed again)\n",
              "sign-off ``slack``, runs 901 (A0), 902 (B0) and 903 (A1)",
              "   * - SRAM origins and orientations\n     - 8 SRAMs\n     - the same 8 origins and orientations\n"
              "     - the same 8 origins and orientations\n"]
    missing = [item for item in wanted if item not in text]
    empty = [line for line in text.splitlines() if line.strip() in ("* -", "-")]
    if status != 0 or missing or empty:
        failures.append(f"good input with A1: status {status}, missing {missing}, {len(empty)} empty cells\n{log}")
    print(f"test_stepping_table: good input with A1 {'passes' if len(failures) == count else 'FAILS'}")

    # A moved SRAM is a result that the table must show
    write_build(work / "moved", edit_json("flow/floorplan/B0/floorplan.json", move_bank))
    status, text, log = run(work / "moved", out)
    shown = status == 0 and "differs: bank 2 at (106.00, 50.00) R0, A0 (105.00, 50.00) R0" in text
    if not shown:
        failures.append(f"moved SRAM: status {status}, not shown in the table\n{log}")
    print(f"test_stepping_table: moved SRAM {'is shown' if shown else 'IS NOT SHOWN'}")

    # So must an SRAM that A1's frozen check finds moved
    write_build(work / "moved_a1", edit_json("signoff/tpcc_a1/report.json",
                                             set_frozen_item("placement", "fail", "1 cell moved: bank 2")), a1=True)
    status, text, log = run(work / "moved_a1", out, a1=True)
    shown = status == 0 and "differs: base_layers pass (0 changes); placement fail (1 cell moved: bank 2)" in text
    if not shown:
        failures.append(f"moved SRAM in A1: status {status}, not shown in the table\n{log}")
    print(f"test_stepping_table: moved SRAM in A1 {'is shown' if shown else 'IS NOT SHOWN'}")

    # Bad input, each of which must fail and write nothing
    b0 = "signoff/tpcc_b0/report.json"
    a0 = "signoff/tpcc/report.json"
    clocks = "flow/checks/B0/clocks_fast.txt"
    bad = {
        "B0 report without cells_moved": (edit_json(b0, lambda data: data["figures"].pop("cells_moved")),
                                          "no figure cells_moved"),
        "A0 report without the shift hold slack at ff": (
            edit_json(a0, lambda data: data["figures"].pop("hold_slack_shift_ff_n40C_1v95_ns")),
            "no figure hold_slack_shift_ff_n40C_1v95_ns"),
        "B0 report with a figure that is not a number": (
            edit_json(b0, lambda data: data["figures"].update(vias="n/a")), "no figure vias"),
        "A0 report missing": (set_text(a0, None), "A0 sign-off report"),
        "B0 report of a partial run": (edit_json(b0, lambda data: data.update(verdict="PARTIAL")),
                                       "not of a whole run"),
        "B0 report without a frozen check": (edit_json(b0, lambda data: data["checks"].pop("frozen")),
                                             "no frozen check"),
        "B0 fast clock report missing": (set_text(clocks, None), "B0 clock report"),
        "A0 slow clock report missing": (set_text("flow/checks/A0/clocks_slow.txt", None), "A0 clock report"),
        "clock report without the read register table": (
            set_text(clocks, clock_report("B0", "fast", read_table=False)), "no table of read registers"),
        "clock report on placement estimates": (
            set_text(clocks, clock_report("B0", "fast", wires="placement estimates")), "not extracted"),
        "clock report of the other corner": (set_text(clocks, clock_report("B0", "slow")), "expected func at fast"),
        "clock report with an unreached sink": (set_text(clocks, clock_report("B0", "fast", unreached=True)),
                                                "without a clock arrival"),
        "clock report cut short": (set_text(clocks, "\n".join(clock_report("B0", "fast").splitlines()[:8])),
                                   "B0 clock report"),
        "pin report with misses": (set_text("compare_pins.txt", pin_report(east_misses=1)), "breaks the pin rule"),
        "pin report missing": (set_text("compare_pins.txt", None), "pin comparison"),
        "pin report without a verdict": (set_text("compare_pins.txt", "\n".join(pin_report().splitlines()[:-1])),
                                         "no PASS or FAIL line"),
        "pin report whose sides do not add up": (
            set_text("compare_pins.txt", pin_report().replace("north       4", "north       5")), "do not add up"),
        "route log without a Total line": (
            set_text("congestion/B0/global/router.log", route_log().replace("Total", "Sum")),
            "no Total line"),
        "route log without a congestion report": (set_text("congestion/A0/global/router.log", "routed\n"),
                                                  "no final congestion report"),
        "floorplan missing": (set_text("flow/floorplan/B0/floorplan.json", None), "B0 floorplan"),
        "floorplan with another strip": (
            edit_json("flow/floorplan/B0/floorplan.json", lambda data: data.update(strip_um=12.0)), "strip"),
        "sign-off outline unlike the floorplan": (
            edit_json(b0, lambda data: data["figures"].update(die_width_um=191.0)), "not the floorplan's"),
    }

    # Bad input of A1, given its run
    a1 = "signoff/tpcc_a1/report.json"
    a1_clocks = "flow/checks/A1/clocks_fast.txt"
    bad_a1 = {
        "A1 report missing": (set_text(a1, None), "A1 sign-off report"),
        "A1 report of A0's configuration": (edit_json(a1, lambda data: data.update(name="tpcc")),
                                            "is of tpcc, not tpcc_a1"),
        "A1 report of a run with --only": (edit_json(a1, lambda data: data.update(not_run=["drc", "lvs"])),
                                           "not of a whole run"),
        "A1 report without a frozen check": (edit_json(a1, lambda data: data["checks"].pop("frozen")),
                                             "A1 sign-off report has no frozen check that ran"),
        "A1 frozen check with a changed pin": (edit_json(a1, set_frozen_item("pins", "fail", "1 pin changed")),
                                               "A1 breaks the pin rule"),
        "A1 frozen check without the pin order": (edit_json(a1, drop_frozen_item("pin_order")),
                                                  "pin_order item is not checked"),
        "A1 frozen check without the placement": (edit_json(a1, drop_frozen_item("placement")),
                                                  "no placement item"),
        "A1 report without nets_rerouted": (edit_json(a1, lambda data: data["figures"].pop("nets_rerouted")),
                                            "no figure nets_rerouted"),
        "A1 report without the func setup slack at ss": (
            edit_json(a1, lambda data: data["figures"].pop("setup_slack_func_ss_100C_1v60_ns")),
            "no figure setup_slack_func_ss_100C_1v60_ns"),
        "A1 outline unlike A0's floorplan": (
            edit_json(a1, lambda data: data["figures"].update(die_width_um=190.0)), "not the floorplan's"),
        "A1 slow clock report missing": (set_text("flow/checks/A1/clocks_slow.txt", None), "A1 clock report"),
        "A1 clock report of the other corner": (set_text(a1_clocks, clock_report("A1", "slow")),
                                                "expected func at fast"),
    }
    for case, (change, message) in bad_a1.items():
        bad[case] = (change, message, True, ())
    bad["A1 on B0's floorplan"] = (None, "of stepping B0, expected A0", True,
                                   ("--floorplan-a1", "{build}/flow/floorplan/B0/floorplan.json"))

    for case, entry in bad.items():
        change, message, with_a1, extra = entry if len(entry) == 4 else (*entry, False, ())
        build = work / "bad"
        clear(build)
        write_build(build, change, a1=with_a1)
        status, text, log = run(build, out, a1=with_a1, extra=[value.format(build=build) for value in extra])
        refused = status != 0 and not text and "FAIL" in log and message in log
        if not refused:
            failures.append(f"bad input not refused as expected: {case} (status {status}, "
                            f"'{message}' {'found' if message in log else 'not found'})\n{log}")
        print(f"test_stepping_table: {case}: {'fails as it should' if refused else 'PASSES'}")

    print(f"test_stepping_table: {len(bad)} bad inputs tried")
    return failures


if __name__ == "__main__":
    sys.exit(main())
