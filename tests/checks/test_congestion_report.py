#!/usr/bin/env python3
# Bad-input test of the congestion report

import argparse
import json
import os
import shlex
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "congestion_report.py"
TCL = ROOT / "flow" / "congestion_report.tcl"
GCELL = 10.0
NX, NY = 20, 16
DIE = [0.0, 0.0, 200.0, 160.0]
CORE = [5.0, 5.0, 195.0, 155.0]
MACRO_SIZE = [60.0, 50.0]
# Two columns and two rows of macros, an east strip beyond them and a south band
MACROS = {0: (20.0, 90.0), 1: (100.0, 90.0), 2: (20.0, 20.0), 3: (100.0, 20.0)}
CAPACITY = {"met1": 20, "met2": 15}
# Overflow a GCell: in the crossing of the channels, the south band and the east strip
OVERFLOW = {("met1", 8, 7): 4, ("met2", 8, 7): 2, ("met1", 5, 0): 3, ("met2", 17, 10): 1}


def macro_name(bank):
    return f"u_win.g_bank\\[{bank}\\].u_sram.u_macro"


def plan():
    regions = {"u_rls": [[5.0, 5.0, 195.0, 20.0]], "u_shp": [[160.0, 20.0, 195.0, 155.0]],
               "u_win": [[80.0, 20.0, 100.0, 140.0]]}
    macros = [{"bank": bank, "x": x, "y": y} for bank, (x, y) in MACROS.items()]
    return {"stepping": "A0", "macro_size_um": MACRO_SIZE, "macros": macros, "regions": regions,
            "core_width_b0_um": 150.0}


def gcells(overflow):
    lines = ["design tpcc synthetic.odb", f"die {' '.join(map(str, DIE))}", f"core {' '.join(map(str, CORE))}",
             "grid_x " + " ".join(str(GCELL * i) for i in range(NX)),
             "grid_y " + " ".join(str(GCELL * j) for j in range(NY)),
             "layer met1 horizontal 0.34", "layer met2 vertical 0.46"]
    for layer, capacity in CAPACITY.items():
        for i in range(NX):
            for j in range(NY):
                extra = overflow.get((layer, i, j), 0)
                usage = capacity + extra if extra else capacity - 5
                lines.append(f"gcell {layer} {i} {j} {capacity} {usage}")
    return "\n".join(lines) + "\n"


def macros_text():
    lines = []
    for bank, (x, y) in MACROS.items():
        x1, y1 = x + MACRO_SIZE[0], y + MACRO_SIZE[1]
        lines.append(f"macro {macro_name(bank)} R0 {x} {y} {x1} {y1}")
        lines.append(f"pin {macro_name(bank)} din0[0] {x + 10} {y1 - 1} {x + 10.4} {y1}")
        lines.append(f"pin {macro_name(bank)} dout1[0] {x + 20} {y} {x + 20.4} {y + 1}")
    return "\n".join(lines) + "\n"


def report(overflow):
    markers = {}
    for (layer, i, j), value in overflow.items():
        direction = "Horizontal" if layer == "met1" else "Vertical"
        markers[(direction, i, j)] = markers.get((direction, i, j), 0) + value
    lines = []
    for (direction, i, j), value in sorted(markers.items()):
        lines += [f"violation type: {direction} congestion", "\tsrcs: net:a net:b",
                  f"\tcomment: capacity:10 usage:{10 + value} congestion:{value}",
                  f"\tbbox = ({GCELL * i:.4f}, {GCELL * j:.4f}) - ({GCELL * (i + 1):.4f}, {GCELL * (j + 1):.4f})"
                  " on Layer -"]
    return "\n".join(lines) + "\n"


def router_log(totals):
    lines = ["[INFO GRT-0096] Final congestion report:",
             "Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion",
             "-" * 87]
    for layer in ("met1", "met2"):
        lines.append(f"{layer:8s}{6000:14d}{3000:14d}{50.0:16.2f}%{4:14d} / {2:2d} / {totals[layer]}")
    lines.append("-" * 87)
    lines.append(f"Total   {12000:14d}{6000:14d}{50.0:16.2f}%{4:14d} / {2:2d} / {totals['Total']}")
    return "\n".join(lines) + "\n"


def totals_of(overflow):
    totals = {"met1": 0, "met2": 0}
    for (layer, _, _), value in overflow.items():
        totals[layer] += value
    totals["Total"] = totals["met1"] + totals["met2"]
    return totals


def write_case(work, gcell_text=None, report_text=None, log_text=None, macro_text=None, plan_data=None,
               wires_text=None, routed_grid_text=None):
    folder = work / "global"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "gcells.txt").write_text(gcell_text if gcell_text is not None else gcells(OVERFLOW))
    (folder / "congestion.rpt").write_text(report_text if report_text is not None else report(OVERFLOW))
    (folder / "router.log").write_text(log_text if log_text is not None else router_log(totals_of(OVERFLOW)))
    (folder / "macros.txt").write_text(macro_text if macro_text is not None else macros_text())
    (work / "floorplan.json").write_text(json.dumps(plan_data if plan_data is not None else plan()))
    routed = work / "routed"
    routed.mkdir(exist_ok=True)
    # A routed database gives the outline and the grid lines only
    header = "\n".join(gcells({}).splitlines()[:7]) + "\n"
    (routed / "gcells.txt").write_text(routed_grid_text if routed_grid_text is not None else header)
    (routed / "wires.txt").write_text(wires_text if wires_text is not None else
                                      "design tpcc synthetic.odb\nwire met1 8 7 12.5\nwire met2 8 7 6.0\n")


def run(work, extra=()):
    command = [sys.executable, str(SCRIPT), "--global", str(work / "global"), "--floorplan",
               str(work / "floorplan.json"), "--routed", str(work / "routed"), "--png", str(work / "map.png"),
               "--csv", str(work / "zones.csv"), *extra]
    done = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return done.returncode, done.stdout + done.stderr


def zone_value(work, zone, column):
    lines = (work / "zones.csv").read_text().splitlines()
    header = lines[0].split(",")
    for line in lines[1:]:
        fields = line.split(",")
        if fields[1] == zone:
            return float(fields[header.index(column)])
    return None


def good_case_holds(work, output):
    # The crossing holds its 6 tracks, the south band 3 and the east strip 1
    checks = [zone_value(work, "crossing of column channel 0 and row channel 0", "total") == 6,
              zone_value(work, "u_rls", "met1") == 3, zone_value(work, "east strip (u_shp)", "met2") == 1,
              "PASS the zones hold all 10 tracks" in output, (work / "map.png").read_bytes()[:4] == b"\x89PNG"]
    return all(checks)


def tcl_case(router, odb, work):
    # The router script must refuse a database that holds no global route
    env = dict(os.environ, TPCC_ROOT=str(ROOT), TPCC_ODB=str(odb), TPCC_CONGESTION_DIR=str(work / "tcl"))
    command = shlex.split(router) + [str(TCL)]
    done = subprocess.run(command, capture_output=True, text=True, timeout=600, env=env)
    return done.returncode, done.stdout + done.stderr


def main():
    parser = argparse.ArgumentParser(description="Bad-input test of flow/congestion_report.py and .tcl.")
    parser.add_argument("--router", help="command that runs a router script, for the database case")
    parser.add_argument("--odb", type=Path, help="database without a global route, for the router script")
    args = parser.parse_args()

    moved = dict(OVERFLOW)
    moved[("met1", 9, 7)] = moved.pop(("met1", 8, 7))
    shifted = plan()
    shifted["macros"][1]["x"] += 2.0
    cases = [
        ("correct inputs", {}, None),
        ("unparsed line in the report", {"report_text": report(OVERFLOW).replace(
            "\tsrcs: net:a net:b\n", "\tsrcs: net:a net:b\n\tnote: rerouted\n", 1)}, "congestion.rpt:3: unparsed line"),
        ("marker of an unknown kind", {"report_text": report(OVERFLOW).replace("Vertical", "Diagonal", 1)},
         "unparsed line"),
        ("report cut short", {"report_text": "\n".join(report(OVERFLOW).splitlines()[:-1]) + "\n"},
         "the last marker is cut short"),
        ("router total other than the markers", {"log_text": router_log({**totals_of(OVERFLOW), "Total": 11})},
         "not to the router's total"),
        ("layer totals other than the GCells",
         {"log_text": router_log({"met1": 8, "met2": 2, "Total": 10})}, "met1: the GCells overflow by 7"),
        ("log without a final report", {"log_text": "[INFO GRT-0018] Total wirelength: 0 um\n"},
         "no final congestion report"),
        ("marker off the grid", {"report_text": report(OVERFLOW).replace("(80.0000, 70.0000)", "(81.0000, 70.0000)")},
         "is not a GCell"),
        ("marker in another GCell than the layers", {"report_text": report(moved)},
         "GCells differ between the markers and the layers"),
        ("unparsed GCell line", {"gcell_text": gcells(OVERFLOW) + "gcell met1 0 0\n"}, "unparsed line"),
        ("macro away from the floorplan", {"plan_data": shifted}, "is not where the floorplan puts bank 1"),
        ("unparsed wire line", {"wires_text": "wire met1 8 7\n"}, "unparsed line"),
        ("routed database on another grid", {"routed_grid_text": "\n".join(
            line.replace(" 10.0 ", " 11.0 ") for line in gcells({}).splitlines()[:7]) + "\n"},
         "has another GCell grid"),
    ]
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, inputs, expected in cases:
            work = Path(folder) / name.replace(" ", "_")
            write_case(work, **inputs)
            start = time.monotonic()
            status, output = run(work)
            seconds = time.monotonic() - start
            if expected is None:
                ok = status == 0 and good_case_holds(work, output)
            else:
                ok = status != 0 and expected in output
            if ok:
                passed += 1
                print(f"test_congestion_report: PASS {name} (exit {status}, {seconds:.2f} s)")
            else:
                failed += 1
                lines = [line for line in output.splitlines() if "FAIL" in line or "Error" in line]
                print(f"test_congestion_report: FAIL {name}: exit {status}, wanted "
                      f"{'a pass' if expected is None else repr(expected)}; {lines[:4]}")
        if args.router and args.odb:
            status, output = tcl_case(args.router, args.odb, Path(folder))
            if status != 0 and "holds no global route" in output:
                passed += 1
                print(f"test_congestion_report: PASS database without a global route (exit {status})")
            else:
                failed += 1
                print(f"test_congestion_report: FAIL database without a global route: exit {status}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
