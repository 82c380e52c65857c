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


# Fake inputs of a small block

def figures(stepping):
    width = 200.0 if stepping == "A0" else 200.0 - STRIP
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
            values[f"setup_slack_{mode}_{corner}_ns"] = 0.321 if stepping == "A0" else 0.123
            values[f"hold_slack_{mode}_{corner}_ns"] = 0.111
    if stepping == "B0":
        values.update(cells_added=71, cells_removed=72, cells_resized=73, cells_moved=74, nets_rerouted=75)
    return values


def report(stepping):
    frozen = {"status": "n/a", "items": [], "notes": ["the configuration freezes nothing"]}
    if stepping == "B0":
        frozen = {"status": "pass", "items": [{"name": "logic", "status": "pass", "text": "0 changes"}],
                  "notes": []}
    return {"name": "tpcc" if stepping == "A0" else "tpcc_b0", "top": "tpcc", "verdict": "PASS", "not_run": [],
            "figures": figures(stepping), "checks": {"frozen": frozen, "slack": {"status": "pass", "items": []}}}


def clock_report(stepping, corner, read_table=True, wires="extracted /fake/parasitics/ss.spef", unreached=False):
    base = 1.0 if corner == "slow" else 0.5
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


def write_build(build, change=None):
    inputs = {}
    for stepping in ("A0", "B0"):
        name = "tpcc" if stepping == "A0" else "tpcc_b0"
        inputs[f"signoff/{name}/report.json"] = json.dumps(report(stepping))
        for corner in ("slow", "fast"):
            inputs[f"flow/checks/{stepping}/clocks_{corner}.txt"] = clock_report(stepping, corner)
        inputs[f"flow/floorplan/{stepping}/floorplan.json"] = json.dumps(floorplan(stepping))
        inputs[f"flow/logs/sky130hd/tpcc/{stepping}/5_1_grt.log"] = route_log(321 if stepping == "A0" else 456)
    inputs["compare_pins.txt"] = pin_report()
    if change:
        change(inputs)
    for relative, text in inputs.items():
        if text is None:
            continue
        path = build / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def run(build, out):
    if out.exists():
        out.unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), "--run-a0", "901", "--run-b0", "902", "--build", str(build),
                             "--out", str(out)], capture_output=True, text=True)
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
    if status != 0 or missing or empty:
        failures.append(f"good input: status {status}, missing {missing}, {len(empty)} empty cells\n{log}")
    print(f"test_stepping_table: good input {'passes' if not failures else 'FAILS'}")

    # A moved SRAM is a result that the table must show
    write_build(work / "moved", edit_json("flow/floorplan/B0/floorplan.json", move_bank))
    status, text, log = run(work / "moved", out)
    shown = status == 0 and "differs: bank 2 at (106.00, 50.00) R0, A0 (105.00, 50.00) R0" in text
    if not shown:
        failures.append(f"moved SRAM: status {status}, not shown in the table\n{log}")
    print(f"test_stepping_table: moved SRAM {'is shown' if shown else 'IS NOT SHOWN'}")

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
            set_text("flow/logs/sky130hd/tpcc/B0/5_1_grt.log", route_log().replace("Total", "Sum")),
            "no Total line"),
        "route log without a congestion report": (set_text("flow/logs/sky130hd/tpcc/A0/5_1_grt.log", "routed\n"),
                                                  "no final congestion report"),
        "floorplan missing": (set_text("flow/floorplan/B0/floorplan.json", None), "B0 floorplan"),
        "floorplan with another strip": (
            edit_json("flow/floorplan/B0/floorplan.json", lambda data: data.update(strip_um=12.0)), "strip"),
        "sign-off outline unlike the floorplan": (
            edit_json(b0, lambda data: data["figures"].update(die_width_um=191.0)), "not the floorplan's"),
    }
    for case, (change, message) in bad.items():
        build = work / "bad"
        if build.exists():
            for path in sorted(build.rglob("*"), reverse=True):
                path.unlink() if path.is_file() else path.rmdir()
        write_build(build, change)
        status, text, log = run(build, out)
        refused = status != 0 and not text and "FAIL" in log and message in log
        if not refused:
            failures.append(f"bad input not refused as expected: {case} (status {status}, "
                            f"'{message}' {'found' if message in log else 'not found'})\n{log}")
        print(f"test_stepping_table: {case}: {'fails as it should' if refused else 'PASSES'}")

    print(f"test_stepping_table: {len(bad)} bad inputs tried")
    return failures


if __name__ == "__main__":
    sys.exit(main())
