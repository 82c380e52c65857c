#!/usr/bin/env python3
# Bad-input test of the integration figures

import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "integration_figures.py"
STEPPINGS = ("A0", "B0", "A1")
SIGNOFF_NAMES = {"A0": "tpcc", "B0": "tpcc_b0", "A1": "tpcc_a1"}
MODES = ("func", "shift")
CORNERS = (("slow", "ss_100C_1v60"), ("typical", "tt_025C_1v80"), ("fast", "ff_n40C_1v95"))
# Each stepping's figures differ by this much, so that a column mix-up shows
OFFSET = {"A0": 0.0, "B0": 0.01, "A1": 0.02}


# Fake inputs of a small block

def report(stepping):
    offset = OFFSET[stepping]
    width = 190.0 if stepping == "B0" else 200.0
    figures = {
        "die_width_um": width, "die_height_um": 100.0, "core_width_um": width - 20.0, "core_height_um": 80.0,
        "power_mw": 18.0 + 100 * offset, "macro_power_mw": 5.5, "ir_drop_pct": 0.25, "ir_drop_mv": 4.5,
        "clock_slew_ps": 101.5, "port_skew_ns": 0.12, "wire_length_met5_um": 0.0, "registers": 40,
    }
    for mode in MODES:
        for _, corner in CORNERS:
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.3 + offset
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.1 + offset
            figures[f"clock_arrival_clk_{mode}_{corner}_ns"] = 1.5 + offset
            figures[f"clock_arrival_ring_clk_{mode}_{corner}_ns"] = 0.5 + offset
    clocks = []
    for _, corner in CORNERS:
        for clock, count in (("clk", 7), ("ring_clk", 3)):
            clocks.append({"name": f"port_skew/func/{corner}/{clock}", "status": "pass",
                           "text": f"0.{12 + int(100 * offset)} ns (at most 0.5), q_reg/CLK at 1.62, mean 1.5; "
                                   f"0 of {count} port registers over"})
    checks = {
        "power": {"status": "pass", "items": [
            {"name": "total", "status": "pass",
             "text": "18.0 mW on the run test=workload, mode func, corner tt_025C_1v80"}]},
        "ir": {"status": "pass", "items": [
            {"name": "drop/VDD", "status": "pass", "text": "0.25 % (at most 3), 4.5 mV at cell_a (10.0, 20.0)"},
            {"name": "drop/VSS", "status": "pass", "text": "0.2 % (at most 3), 3.6 mV at cell_b (30.0, 40.0)"}]},
        "clocks": {"status": "pass", "items": clocks},
        "slack": {"status": "pass", "items": [
            {"name": "setup/func/ss_100C_1v60", "status": "pass",
             "text": "0.3 ns (at least 0), a_reg/Q to b_reg/D; 0 of 99 endpoints miss"},
            {"name": "hold/func/ss_100C_1v60", "status": "pass",
             "text": "0.1 ns (at least 0), c_reg/Q to u_win.g_bank[4].u_sram.u_macro/din0[25]"}]},
        "routing": {"status": "pass", "items": [
            {"name": "top_layer", "status": "pass", "text": "0 nets above met4"},
            {"name": "top_supply_layer", "status": "pass", "text": "0 nets above met5"}]},
        "rebuilt": {"status": "pass", "items": [
            {"name": f"handoff/tpcc_{stepping.lower()}.lef", "status": "pass", "text": "equals the built one"}]},
        "frozen": {"status": "n/a", "items": []},
    }
    kept = {"A0": (), "B0": ("logic", "ports", "pin_order"), "A1": ("placement", "pins", "pin_order", "outline")}
    if kept[stepping]:
        checks["frozen"] = {"status": "pass", "items": [{"name": name, "status": "pass", "text": "0 changes"}
                                                        for name in kept[stepping]]}
    return {"name": SIGNOFF_NAMES[stepping], "top": "tpcc", "verdict": "PASS", "not_run": [],
            "figures": figures, "checks": checks}


def clock_report(stepping, kind, corner, macro_line=None):
    base = {"slow": 1.5, "typical": 1.0, "fast": 0.7}[kind] + OFFSET[stepping]
    spef = f"/fake/build/signoff/{SIGNOFF_NAMES[stepping]}/parasitics/{corner}.spef"
    lines = [f"clock tree of 6_final.odb, mode func, corner {kind}, extracted {spef}",
             "arrivals of rising edges at sink clock pins (ns)", "",
             f"clk: 36 sinks, insertion delay min {base:.3f} mean {base + 0.1:.3f} max {base + 0.2:.3f}, skew 0.200",
             "  unit      sinks      min     mean      max",
             f"  top          36 {base:8.3f} {base + 0.1:8.3f} {base + 0.2:8.3f}"]
    for bank in range(8):
        for port, step in (("clk0", 0.01), ("clk1", 0.02)):
            lines.append(f"  macro {base + step + bank / 1000:8.3f} u_win.g_bank[{bank}].u_sram.u_macro/{port}")
    if macro_line:
        lines[-1] = macro_line
    lines += ["", f"ring_clk: 6 sinks, insertion delay min {base / 2:.3f} mean {base / 2 + 0.01:.3f} "
              f"max {base / 2 + 0.02:.3f}, skew 0.020",
              "", "read registers (loads of dout1) against the bank's clk1 (ns)",
              "  bank     clk1   regs      min      max    ahead"]
    for bank in range(8):
        clk1 = base + 0.02 + bank / 1000
        ahead = 0.05 - bank / 100
        lines.append(f"  {bank:<4} {clk1:8.3f} {4:6d} {clk1 - ahead:8.3f} {clk1 - ahead + 0.004:8.3f} {ahead:8.3f}")
    return "\n".join(lines) + "\n"


def scan_log():
    return "\n".join([
        "scan_chains: reading /fake/build/scan/6_final.v",
        "scan_chains: 2 spare flops left out of the chains",
        "scan_chains: chain 0: 12 flops on ring_clk, not inverting",
        "scan_chains: chain 1: 28 flops on clk, not inverting",
        "scan_chains: 40 of 40 scan flops on 2 chains",
        "scan_chains: wrote /fake/build/scan/tpcc_scan_tb.sv",
        "cells.v:10: warning: port without a net type",
        "scan: shifting 2 chains",
        "scan: chain 0: 20 bits checked, 0 wrong",
        "scan: chain 1: 36 bits checked, 0 wrong",
        "scan: 0 bit errors, 0 flop states wrong in 4 snapshots",
        "SCAN SHIFT PASS",
    ]) + "\n"


def stepping_log(stepping, spare_line=None):
    final = f"/fake/build/flow/results/sky130hd/tpcc/{stepping}/6_final.def"
    lines = []
    if stepping != "A1":
        # The check of the placed design comes first and must be passed over
        lines += [f"check_floorplan: /fake/build/flow/results/sky130hd/tpcc/{stepping}/3_place.def",
                  "check_floorplan: 9 port cells found by their wiring, the farthest 99.0 um from its pin (wrong)",
                  "check_floorplan: 5 spare clusters, 60 spare logic cells and 5 tie cells, 9.99% of 600 logic cells",
                  "check_floorplan: the farthest logic cell from a spare cluster is wrong_cell, 99.0 um",
                  "check_floorplan: PASS (0 findings)"]
    lines += [f"python3 flow/check_floorplan.py --def {final}", f"check_floorplan: {final}",
              "check_floorplan: 12 port cells found by their wiring, the farthest 18.2 um from its pin (sym_tvalid)"]
    if stepping == "A1":
        lines += ["check_floorplan: cluster 3 gives 2 spares to the change: inv, nand2",
                  "check_floorplan: 2 spares used by the change, no longer counted as spares"]
    spares = 58 if stepping == "A1" else 60
    lines += [spare_line or f"check_floorplan: 5 spare clusters, {spares} spare logic cells and 5 tie cells, "
              "1.01% of 5940 logic cells",
              "check_floorplan: the farthest logic cell from a spare cluster is u_rls.q_reg, 174.5 um",
              "check_floorplan: PASS (0 findings)",
              "four-state: reset order core_first", "FOUR-STATE PASS", "four-state: reset order ring_first",
              "FOUR-STATE PASS", "four-state: PASS in both reset orders",
              "scan-shift: PASS in 12 s, log in /fake/build/scan/shift/scan_shift.log",
              f"SIGNOFF PASS {SIGNOFF_NAMES[stepping]}: 30 of 30 checks passed",
              "check_views: pass views/func/ss_100C_1v60: model read",
              f"check_views: tpcc_{stepping.lower()}: 120 passed, 0 failed",
              f"CHECK VIEWS PASS tpcc_{stepping.lower()}"]
    return "\n".join(lines) + "\n"


def pin_report():
    return "\n".join(["side     pins  misses", "north       4       0", "south       5       0", "west        3       0",
                      "east        6       0", "total      18       0",
                      "PASS 18 pins checked, 2 supply pins by name only"]) + "\n"


def sram_slacks(stepping, corner):
    spef = f"build/signoff/{SIGNOFF_NAMES[stepping]}/parasitics/{corner}.spef"
    return "\n".join([f"# mode func, parasitics {spef}", "group\tcheck\tslack_ns\tstartpoint\tendpoint",
                      "read\tsetup\t4.9863\ta/dout1[3]\tb/D", "read\thold\t6.7761\ta/dout1[2]\tc/D",
                      "into\tsetup\t6.7384\td/Q\ta/din0[26]", "into\thold\t0.5180\te/Q\ta/din0[25]"]) + "\n"


def write_build(build, change=None, sram=False):
    inputs = {"compare_pins.txt": pin_report(),
              "flow/floorplan/B0/floorplan.json": json.dumps({"stepping": "B0", "strip_um": 10.0})}
    for stepping in STEPPINGS:
        inputs[f"signoff/{SIGNOFF_NAMES[stepping]}/report.json"] = json.dumps(report(stepping))
        inputs[f"signoff-{stepping}.log"] = stepping_log(stepping)
        inputs[f"scan/{stepping}/shift/scan_shift.log"] = scan_log()
        for kind, corner in CORNERS:
            inputs[f"flow/checks/{stepping}/clocks_{kind}.txt"] = clock_report(stepping, kind, corner)
        if sram:
            for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
                inputs[f"flow/checks/{stepping}/sram_slacks_{corner}.txt"] = sram_slacks(stepping, corner)
    if change:
        change(inputs)
    if build.exists():
        shutil.rmtree(build)
    for relative, text in inputs.items():
        if text is None:
            continue
        path = build / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def run(build, out, label="901"):
    if out.exists():
        out.unlink()
    result = subprocess.run([sys.executable, str(SCRIPT), "--build", str(build), "--run", label, "--out", str(out)],
                            capture_output=True, text=True)
    return result.returncode, out.read_text() if out.exists() else "", result.stdout + result.stderr


# Changes to the good inputs

def edit_report(stepping, edit):
    def change(inputs):
        relative = f"signoff/{SIGNOFF_NAMES[stepping]}/report.json"
        data = json.loads(inputs[relative])
        edit(data)
        inputs[relative] = json.dumps(data)
    return change


def set_text(relative, text):
    def change(inputs):
        inputs[relative] = text
    return change


def replace(relative, old, new):
    def change(inputs):
        if old not in inputs[relative]:
            raise ValueError(f"{relative} has no {old!r}")
        inputs[relative] = inputs[relative].replace(old, new)
    return change


def check(work):
    failures = []
    out = work / "figures.rst"

    # Correct input
    build = work / "good"
    write_build(build)
    status, text, log = run(build, out)
    wanted = [
        ".. Generated by flow/integration_figures.py from the build folder of run 901; do not edit.",
        "Sign-off of the steppings (run 901)", "Supply on the workload at tt_025C_1v80 (run 901)",
        "Worst slack over all paths (run 901)", "Scan chains (run 901)", "Pins of B0 and A1 against A0 (run 901)",
        "   * - Figure\n     - A0\n     - B0\n     - A1\n",
        "   * - Die\n     - 200.00 x 100.00 um\n     - 190.00 x 100.00 um\n     - 200.00 x 100.00 um\n",
        "``CHECK VIEWS PASS``, 120 items passed, 0 failed", "``PASS in both reset orders``", "``SCAN SHIFT PASS``",
        "     - 18.00 mW\n     - 19.00 mW\n     - 20.00 mW\n", "     - 10.0 mA\n     - 10.6 mA\n     - 11.1 mA\n",
        "0.250% (4.50 mV)", "0.200% (3.60 mV)", "3% (54 mV)", "8.3%", "2.750% (49.5 mV)",
        "``clk``, ss_100C_1v60, mean at the registers (sign-off)\n     - 1.500 ns\n     - 1.510 ns\n     - 1.520 ns",
        "1.500 to 1.700 ns, mean 1.600 ns, skew 0.200 ns", "1.510 to 1.527 ns", "36 (20 register pins and 16 SRAM clock pins)",
        "0.120 ns (at most 0.5 ns), 7 port registers, 0 over", "-0.020 ns (bank 7) to +0.050 ns (bank 0)",
        "     - +0.300 ns\n     - +0.310 ns\n     - +0.320 ns\n", "``u_win.g_bank[4].u_sram.u_macro/din0[25]``",
        "12 flops on ``ring_clk``, not inverting; 20 bits shifted, 0 wrong", "40 of 40, on 2 chains",
        "56, 0 wrong", "18.2 um (``sym_tvalid``)", "174.5 um (``u_rls.q_reg``)",
        "5 clusters, 58 spare logic cells and 5 tie cells, 1.01% of 5,940 logic cells, after 2 spares used",
        "the reference: 4 / 5 / 3 / 6 signal pins north / south / west / east, and 2 supply pins",
        "``PASS 18 pins checked, 2 supply pins by name only``, 0 misses", "east pins 10.00 um further west",
        "``pins`` pass, 0 changes (sign-off ``frozen``)", "narrowed by 10.00 um at the east edge",
        "   * - Pin order against A0\n     - the reference\n     - ``pin_order`` pass, 0 changes", "0.0 um", "pass, 0 nets above met4",
        ".. figures: supply", ".. end of figures: supply", ".. figures: read", ".. end of figures: read",
        ".. figures: views", "Hand-off views (run 901)", "pass, 1 of 1 committed views equal to the built ones",
    ]
    missing = [item for item in wanted if item not in text]
    empty = [line for line in text.splitlines() if line.strip() in ("* -", "-")]
    if status != 0 or missing or empty or "99.0 um" in text or "SRAM's typical view (run" in text:
        failures.append(f"good input: status {status}, missing {missing}, {len(empty)} empty cells\n{log}")
    print(f"test_integration_figures: good input {'passes' if not failures else 'FAILS'}")

    # Correct input with the SRAM slacks
    count = len(failures)
    write_build(build, sram=True)
    status, text, log = run(build, out)
    if status != 0 or "Slack that rests on the SRAM's typical view (run 901)" not in text or "+0.518 ns" not in text:
        failures.append(f"good input with SRAM slacks: status {status}\n{log}")
    print(f"test_integration_figures: good input with SRAM slacks {'passes' if len(failures) == count else 'FAILS'}")

    # Bad input, each of which must fail with its message and write nothing
    bad = {
        "A1 scan log missing": (set_text("scan/A1/shift/scan_shift.log", None), "A1 scan shift log"),
        "B0 sign-off log missing": (set_text("signoff-B0.log", None), "B0 sign-off log"),
        "pin comparison missing": (set_text("compare_pins.txt", None), "pin comparison"),
        "A0 typical clock report missing": (set_text("flow/checks/A0/clocks_typical.txt", None),
                                            "A0 clock report"),
        "A1 report missing": (set_text("signoff/tpcc_a1/report.json", None), "A1 sign-off report"),
        "SRAM clock line unparsable": (
            set_text("flow/checks/B0/clocks_fast.txt",
                     clock_report("B0", "fast", "ff_n40C_1v95", macro_line="  macro  n/a u_win.g_bank[7]")),
            "cannot read the SRAM clock line"),
        "clock summary line unparsable": (replace("flow/checks/A1/clocks_slow.txt", "skew 0.200", "skew high"),
                                          "cannot read the clock line"),
        "read register line unparsable": (replace("flow/checks/A0/clocks_fast.txt", "  3       ", "  3 x     "),
                                          "cannot read the read register line"),
        "clock report on another run's parasitics": (
            replace("flow/checks/A1/clocks_typical.txt", "/signoff/tpcc_a1/", "/signoff/tpcc_a1_dev/"),
            "not from .../signoff/tpcc_a1/parasitics/tt_025C_1v80.spef"),
        "scan chain line unparsable": (replace("scan/B0/shift/scan_shift.log", "chain 1: 28 flops on clk",
                                               "chain 1: 28 flop on clk"), "cannot read the chain line"),
        "scan log without a verdict": (replace("scan/A0/shift/scan_shift.log", "SCAN SHIFT PASS\n", ""),
                                       "no SCAN SHIFT verdict"),
        "scan chains that do not add up": (replace("scan/A0/shift/scan_shift.log", "40 of 40", "41 of 41"),
                                           "do not add up"),
        "spare line unparsable": (replace("signoff-A1.log", "1.01% of 5940", "1.01 % of 5940"),
                                  "cannot read the floorplan check line"),
        "floorplan check of the final DEF missing": (replace("signoff-B0.log", "B0/6_final.def\n", "B0/5_route.def\n"),
                                                    "no floorplan check of the final DEF"),
        "A1 without its used spares": (replace("signoff-A1.log", "2 spares used by the change", "2 spares taken"),
                                       "no spares used by the change"),
        "four-state verdict missing": (replace("signoff-A0.log", "four-state: PASS in both reset orders\n", ""),
                                       "no four-state verdict"),
        "view check of another stepping": (replace("signoff-B0.log", "CHECK VIEWS PASS tpcc_b0",
                                                   "CHECK VIEWS PASS tpcc_a0"), "view check verdict of tpcc_b0"),
        "pin line unparsable": (replace("compare_pins.txt", "east        6", "east        six"),
                                "cannot read the line"),
        "B0 report without power_mw": (edit_report("B0", lambda data: data["figures"].pop("power_mw")),
                                       "no figure power_mw"),
        "A1 report with a slack that is not a number": (
            edit_report("A1", lambda data: data["figures"].update(hold_slack_shift_ff_n40C_1v95_ns=None)),
            "no figure hold_slack_shift_ff_n40C_1v95_ns"),
        "A0 report of a partial run": (edit_report("A0", lambda data: data.update(verdict="PARTIAL")),
                                       "not of a whole run"),
        "A1 report of A0's configuration": (edit_report("A1", lambda data: data.update(name="tpcc")),
                                            "is of tpcc, not tpcc_a1"),
        "IR drop item unparsable": (
            edit_report("B0", lambda data: data["checks"]["ir"]["items"][0].update(text="small")),
            "cannot read ir item drop/VDD"),
        "A1 frozen check without pin order": (
            edit_report("A1", lambda data: data["checks"]["frozen"]["items"].pop(2)),
            "frozen check has no item pin_order"),
        "B0 frozen check that did not run": (
            edit_report("B0", lambda data: data["checks"]["frozen"].update(status="n/a", items=[])),
            "no frozen check that ran"),
        "SRAM slacks of one stepping only": (
            set_text("flow/checks/A0/sram_slacks_ss_100C_1v60.txt", sram_slacks("A0", "ss_100C_1v60")),
            "SRAM slacks exist for some steppings"),
    }
    for name, (change, message) in bad.items():
        write_build(build, change)
        status, text, log = run(build, out)
        caught = status != 0 and not text and message in log
        if not caught:
            failures.append(f"{name}: status {status}, {'output written' if text else 'no output'}, "
                            f"message {message!r} {'found' if message in log else 'missing'}\n{log}")
        print(f"test_integration_figures: {name} {'is caught' if caught else 'IS NOT CAUGHT'}")

    # A run label that is not a run number
    write_build(build)
    status, text, log = run(build, out, label="latest")
    caught = status != 0 and not text
    if not caught:
        failures.append(f"run label 'latest': status {status}\n{log}")
    print(f"test_integration_figures: run label 'latest' {'is caught' if caught else 'IS NOT CAUGHT'}")
    return failures


def main():
    with tempfile.TemporaryDirectory(prefix="integration_figures_") as folder:
        failures = check(Path(folder))
    for failure in failures:
        print(f"test_integration_figures: FAIL {failure}")
    print(f"test_integration_figures: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
