#!/usr/bin/env python3
# Bad-input test of the sign-off excerpt

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "signoff_excerpt.py"
LIBRARY = "sky130_fd_sc_hd__"
HEADER = f"{'Fanout':>6}{'Cap':>10}{'Slew':>10}{'Delay':>10}{'Time':>10}   Description"
RULE = "-" * 85


def row(time, text, fanout=None, delay=None, edge=None, cap=None, slew=None):
    fields = [f"{fanout:6d}" if fanout is not None else " " * 6]
    for value in (cap, slew, delay, time):
        fields.append(f"{value:10.4f}" if value is not None else " " * 10)
    return "".join(fields) + (f" {edge} " if edge else "   ") + text


def clock_rows(start_time):
    time = start_time
    rows = [row(time, "clock clk (rise edge)", delay=0.0), row(time, "clock source latency", delay=0.0)]
    for name, cell, delay in (("clk (in)", None, 0.05), ("clkbuf_0_clk/X", "clkbuf_16", 0.3),
                              ("clkbuf_leaf_3_clk/X", "clkbuf_8", 0.25)):
        time = round(time + delay, 4)
        text = name if cell is None else f"{name} ({LIBRARY}{cell})"
        rows.append(row(time, text, fanout=4, cap=20.0, slew=0.1, delay=delay, edge="^"))
    return rows, time


def path(start, end, group, slack, cells, check="setup", port=False, wrap=True, kind=None):
    """Write one path block of report_checks -format full_clock_expanded"""
    kind = kind or "(rising edge-triggered flip-flop clocked by clk)"
    lines = [f"Startpoint: {start} (input port clocked by clk)" if port else f"Startpoint: {start}"]
    if not port:
        lines.append("            (rising edge-triggered flip-flop clocked by clk)")
    lines += [f"Endpoint: {end}", f"          {kind}"] if wrap else [f"Endpoint: {end} {kind}"]
    lines += [f"Path Group: {group}", f"Path Type: {'max' if check == 'setup' else 'min'}", "", HEADER, RULE]

    # Launch
    rows, time = clock_rows(0.0)
    if port:
        rows += [row(time, "input external delay", delay=0.0, edge="^")]
        time = round(time + 0.02, 4)
        rows.append(row(time, f"{start} (in)", fanout=1, cap=3.0, slew=0.05, delay=0.02, edge="^"))
    else:
        time = round(time + 0.001, 4)
        rows.append(row(time, f"{start}/CLK ({LIBRARY}sdfxtp_1)", slew=0.1, delay=0.001, edge="^"))
        time = round(time + 0.4, 4)
        rows.append(row(time, f"{start}/Q ({LIBRARY}sdfxtp_1)", fanout=2, cap=5.0, slew=0.1, delay=0.4, edge="^"))

    # Spread the setup path's delay over its cells, so that the library setup time comes out near 0.1 ns
    delay = 0.2
    if check == "setup" and cells:
        delay = round((13.333 + 0.6 - 0.1 - slack - time - 0.001) / len(cells), 4)
    for index, cell in enumerate(cells):
        time = round(time + delay, 4)
        pin = "Y" if "inv" in cell or "nand" in cell or "nor" in cell else "X"
        rows.append(row(time, f"u_logic.g{index}/{pin} ({LIBRARY}{cell})", fanout=1, cap=4.0, slew=0.1,
                        delay=delay, edge="v"))
    time = round(time + 0.001, 4)
    pin = "RESET_B" if "recovery" in kind or "removal" in kind else "D"
    rows.append(row(time, f"{end}/{pin} ({LIBRARY}sdfrtp_1)", slew=0.1, delay=0.001, edge="v"))
    arrival = time
    rows.append(row(arrival, "data arrival time"))

    # Capture
    period = 13.333 if check == "setup" else 0.0
    required = round(arrival + slack, 4) if check == "setup" else round(arrival - slack, 4)
    capture, time = clock_rows(period)
    margin = round(required - time, 4)
    library = {"setup": "library setup time", "hold": "library hold time"}[check]
    if "recovery" in kind:
        library = "library recovery time"
    if "removal" in kind:
        library = "library removal time"
    capture.append(row(required, library, delay=margin))
    capture.append(row(required, "data required time"))
    rows += [""] + capture + [RULE, row(required, "data required time"), row(-arrival, "data arrival time"), RULE]
    rows.append(row(slack, f"slack ({'MET' if slack >= 0 else 'VIOLATED'})"))
    return lines + rows + ["", ""]


RECOVERY = "(recovery check against rising-edge clock clk)"
REMOVAL = "(removal check against rising-edge clock clk)"

SETUP_PATHS = [
    dict(start="u_rst.sync$_DFF_PN0_", end="u_ctl.state[0]$_DFF_PN0_", group="asynchronous", slack=0.0412,
         cells=["buf_4", "buf_8"], kind=RECOVERY),
    dict(start="u_rst.sync$_DFF_PN0_", end="u_ctl.state[1]$_DFF_PN0_", group="asynchronous", slack=0.0530,
         cells=["buf_4"], kind=RECOVERY, wrap=False),
    dict(start="u_acc.sum[3]$_DFF_P_", end="u_acc.sum[9]$_DFF_P_", group="clk", slack=0.2150,
         cells=["fa_1", "inv_2", "fa_2", "buf_6", "nand2_1", "clkinv_1", "xor2_1"]),
    dict(start="u_acc.sum[2]$_DFF_P_", end="u_acc.sum[8]$_DFF_P_", group="clk", slack=0.2480,
         cells=["fa_1", "fa_2", "nand2_1", "o21ai_1"]),
    dict(start="u_acc.sum[1]$_DFF_P_", end="u_acc.sum[7]$_DFF_P_", group="clk", slack=0.3010,
         cells=["fa_1", "buf_2", "a21oi_1"]),
    dict(start="u_ring.addr[2]$_DFFE_PP_", end="u_ring.copy[30]$_DFFE_PP_", group="ring_clk", slack=0.1030,
         cells=["xnor2_1", "nand4_1", "bufinv_8", "a22o_1"]),
    dict(start="ring_in_data[4]", end="u_ring.hold[28]$_DFFE_PP_", group="ring_clk", slack=0.2770,
         cells=["buf_1", "mux2_1"], port=True, wrap=False),
    dict(start="u_ring.addr[3]$_DFFE_PP_", end="u_ring.copy[31]$_DFFE_PP_", group="ring_clk", slack=0.4120,
         cells=["xnor2_1"]),
]
SETUP_WANTED = [
    ("+0.1030", 4, 3, "ring_clk", "u_ring.addr[2]$_DFFE_PP_ -> u_ring.copy[30]$_DFFE_PP_"),
    ("+0.2150", 7, 4, "clk", "u_acc.sum[3]$_DFF_P_ -> u_acc.sum[9]$_DFF_P_"),
    ("+0.2480", 4, 4, "clk", "u_acc.sum[2]$_DFF_P_ -> u_acc.sum[8]$_DFF_P_"),
    ("+0.2770", 2, 1, "ring_clk", "ring_in_data[4] -> u_ring.hold[28]$_DFFE_PP_"),
    ("+0.3010", 3, 2, "clk", "u_acc.sum[1]$_DFF_P_ -> u_acc.sum[7]$_DFF_P_"),
]
RECOVERY_WANTED = [
    ("+0.0412", 2, 0, "asynchronous", "u_rst.sync$_DFF_PN0_ -> u_ctl.state[0]$_DFF_PN0_"),
    ("+0.0530", 1, 0, "asynchronous", "u_rst.sync$_DFF_PN0_ -> u_ctl.state[1]$_DFF_PN0_"),
]

HOLD_PATHS = [
    dict(start="u_rst.sync$_DFF_PN0_", end="u_ctl.state[0]$_DFF_PN0_", group="asynchronous", slack=0.0100,
         cells=["buf_4"], kind=REMOVAL),
    dict(start="sym_tdata[22]", end="u_win.capture[22]$_DFFE_PP_", group="clk", slack=0.1368,
         cells=["buf_1", "a22o_1"], port=True),
    dict(start="u_win.row[18]$_DFFE_PP_", end="u_win.row[13]$_DFFE_PP_", group="clk", slack=0.1384,
         cells=["dlygate4sd3_1"]),
    dict(start="u_mac.q[10]$_DFF_P_", end="u_mac.op[3]$_DFF_P_", group="clk", slack=0.1411, cells=[]),
    dict(start="u_sync.meta$_DFF_PN0_", end="u_sync.q$_DFF_PN0_", group="ring_clk", slack=0.1950, cells=[]),
    dict(start="u_ring.delay[4]$_DFFE_PP_", end="u_ring.gain[4]$_DFFE_PP_", group="ring_clk", slack=0.1500,
         cells=["dlymetal6s2s_1", "clkdlybuf4s50_1", "and2_1"]),
    dict(start="u_ring.word[15]$_DFFE_PP_", end="u_ring.lambda[0]$_DFFE_PP_", group="ring_clk", slack=0.2070,
         cells=["buf_2"]),
]
HOLD_WANTED = [
    ("+0.1368", 2, 1, "clk", "sym_tdata[22] -> u_win.capture[22]$_DFFE_PP_"),
    ("+0.1384", 1, 0, "clk", "u_win.row[18]$_DFFE_PP_ -> u_win.row[13]$_DFFE_PP_"),
    ("+0.1411", 0, 0, "clk", "u_mac.q[10]$_DFF_P_ -> u_mac.op[3]$_DFF_P_"),
    ("+0.1500", 3, 1, "ring_clk", "u_ring.delay[4]$_DFFE_PP_ -> u_ring.gain[4]$_DFFE_PP_"),
    ("+0.1950", 0, 0, "ring_clk", "u_sync.meta$_DFF_PN0_ -> u_sync.q$_DFF_PN0_"),
]
REMOVAL_WANTED = [("+0.0100", 1, 0, "asynchronous", "u_rst.sync$_DFF_PN0_ -> u_ctl.state[0]$_DFF_PN0_")]


def report_text(paths, check):
    lines = ["[WARNING STA-1010] No common period was found between clocks clk and ring_clk."]
    for options in paths:
        lines += path(check=check, **options)
    return lines


def write_run(folder, setup=None, hold=None, report=None):
    """Write a run folder: report.json and the two timing reports, each a list of lines or None to leave out"""
    folder.mkdir(parents=True, exist_ok=True)
    report = report if report is not None else {
        "version": "test", "verdict": "PASS", "not_run": [],
        "checks": {"slack": {"status": "pass", "items": [{"name": "worst", "status": "pass"}], "figures": {
            f"{kind}_slack_{mode}_{corner}_ns": {"value": 0.25}
            for kind in ("setup", "hold") for mode in ("func", "shift")
            for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")}}},
        "figures": {"period_ns": 13.333},
    }
    (folder / "report.json").write_text(json.dumps(report))
    for lines, corner, name in ((setup, "ss_100C_1v60", "setup.rpt"), (hold, "ff_n40C_1v95", "hold.rpt")):
        if lines is not None:
            target = folder / "timing" / "func" / corner / name
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text("\n".join(lines) + "\n")
    return folder / "report.json"


def run(report, out, run_dir=None):
    if out.exists():
        out.unlink()
    command = [sys.executable, str(SCRIPT), "--report", str(report), "--run", "T01", "--out", str(out)]
    if run_dir is not None:
        command += ["--run-dir", str(run_dir)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, out.read_text() if out.exists() else "", result.stdout + result.stderr


def table(text, title):
    """Read the rows of the table under the line that begins with the title"""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(title)), None)
    if start is None or not lines[start + 1].split()[:3] == ["slack", "depth", "logic"]:
        return None
    rows = []
    for line in lines[start + 2:]:
        fields = line.split(None, 4)
        if len(fields) < 5 or not fields[0][0] in "+-":
            break
        rows.append((fields[0], int(fields[1]), int(fields[2]), fields[3], fields[4]))
    return rows


def drop_line(lines, text, occurrence=1):
    """Remove the given occurrence of the first line that contains the text"""
    hits = [index for index, line in enumerate(lines) if text in line]
    index = hits[occurrence - 1]
    return lines[:index] + lines[index + 1:]


def insert_after(lines, text, new):
    index = next(index for index, line in enumerate(lines) if text in line)
    return lines[:index + 1] + [new] + lines[index + 1:]


def check(work):
    failures = []
    setup = report_text(SETUP_PATHS, "setup")
    hold = report_text(HOLD_PATHS, "hold")
    out = work / "excerpt.txt"

    # Good input, run folder taken from the report
    report = write_run(work / "good", setup, hold)
    status, text, log = run(report, out)
    tables = {
        "setup": (table(text, "Worst 5 setup paths"), SETUP_WANTED),
        "recovery": (table(text, "  Recovery checks"), RECOVERY_WANTED),
        "hold": (table(text, "Worst 5 hold paths"), HOLD_WANTED),
        "removal": (table(text, "  Removal checks"), REMOVAL_WANTED),
    }
    wrong = [f"{name}: got {got}, wanted {wanted}" for name, (got, wanted) in tables.items() if got != wanted]
    if status != 0 or wrong or "without buffers and inverters" not in text:
        failures.append(f"good input: status {status}, {wrong}\n{log}")
    print(f"test_signoff_excerpt: good input {'passes' if not failures else 'FAILS'}")

    # Good input, run folder given apart from the report
    apart = write_run(work / "apart" / "json", report=json.loads(report.read_text()))
    status, apart_text, log = run(apart, out, run_dir=work / "good")
    if status != 0 or apart_text != text:
        failures.append(f"good input with --run-dir: status {status}\n{log}")
        print("test_signoff_excerpt: good input with --run-dir FAILS")
    else:
        print("test_signoff_excerpt: good input with --run-dir passes")

    # Bad input, each of which must fail with a message and write nothing
    five_setup = [options for options in SETUP_PATHS if options["slack"] != 0.4120]
    bad = {
        "missing hold.rpt": dict(setup=setup, hold=None),
        "missing setup.rpt": dict(setup=None, hold=hold),
        "no slack line": dict(setup=drop_line(setup, "slack (MET)", 4), hold=hold),
        "no slack line in the last path": dict(setup=setup, hold=drop_line(hold, "slack (MET)", len(HOLD_PATHS))),
        "four setup paths and a recovery check": dict(
            setup=report_text([options for options in five_setup if options["slack"] != 0.2480], "setup"),
            hold=hold),
        "four hold paths": dict(setup=setup, hold=report_text(HOLD_PATHS[:5], "hold")),
        "empty hold.rpt": dict(setup=setup, hold=[]),
        "no startpoint": dict(setup=drop_line(setup, "Startpoint: ring_in_data[4]"), hold=hold),
        "no endpoint": dict(setup=setup, hold=drop_line(hold, "Endpoint: u_mac.op[3]")),
        "unknown row inside the data path": dict(
            setup=insert_after(setup, "u_acc.sum[3]$_DFF_P_/Q", row(1.0, "time borrowed from endpoint", delay=0.0)),
            hold=hold),
        "input pin inside the data path": dict(
            setup=setup, hold=insert_after(hold, "u_ring.delay[4]$_DFFE_PP_/Q",
                                           row(1.0, f"u_logic.g0/A ({LIBRARY}dlymetal6s2s_1)", delay=0.0, slew=0.1))),
        "garbled line in a path": dict(setup=insert_after(setup, "u_ring.addr[2]$_DFFE_PP_/Q", "    1  4.0 ^ garbled"),
                                       hold=hold),
        "startpoint not on the path": dict(
            setup=[line.replace("Startpoint: u_acc.sum[1]$_DFF_P_", "Startpoint: u_acc.other$_DFF_P_")
                   for line in setup], hold=hold),
        "path ends off the endpoint": dict(
            setup=setup, hold=[line.replace("Endpoint: u_sync.q$_DFF_PN0_", "Endpoint: u_sync.r$_DFF_PN0_")
                               for line in hold]),
        "hold paths in the setup report": dict(setup=hold, hold=hold),
        "slack that does not fit the times": dict(
            setup=[line.replace("0.2150   slack", "0.2750   slack") for line in setup], hold=hold),
        "text between paths": dict(setup=insert_after(setup, "slack (MET)", "No paths found."), hold=hold),
        "no column header": dict(setup=drop_line(setup, "Fanout", 3), hold=hold),
    }
    for case, options in bad.items():
        report = write_run(work / "bad" / case.replace(" ", "_"), **options)
        status, bad_text, log = run(report, out)
        verdict = "fails as it should" if status != 0 and not bad_text and "signoff_excerpt: " in log \
            and "Traceback" not in log else "PASSES"
        if verdict == "PASSES":
            failures.append(f"bad input passed: {case}\n{log}")
        print(f"test_signoff_excerpt: {case}: {verdict}")

    # Report folder apart, without --run-dir
    status, bad_text, log = run(apart, out)
    verdict = "fails as it should" if status != 0 and not bad_text else "PASSES"
    if verdict == "PASSES":
        failures.append("report apart from its run folder passed without --run-dir")
    print(f"test_signoff_excerpt: report apart without --run-dir: {verdict}")

    print(f"test_signoff_excerpt: {len(bad) + 1} bad inputs tried")
    return failures


def main():
    with tempfile.TemporaryDirectory(prefix="signoff_excerpt_") as folder:
        failures = check(Path(folder))
    for failure in failures:
        print(f"test_signoff_excerpt: FAIL {failure}")
    print(f"test_signoff_excerpt: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
