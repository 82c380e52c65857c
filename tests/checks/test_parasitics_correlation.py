#!/usr/bin/env python3
# Bad-input test of the parasitics correlation

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "parasitics_correlation.py"
NETS = 110
CORNER = "ss_100C_1v60"
MODE = "func"


def net_name(index):
    return f"u_core.data\\[{index}\\]" if index % 7 == 0 else f"net{index}"


def def_text():
    lines = ["VERSION 5.8 ;", "DESIGN tpcc ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 3000000 3000000 ) ;",
             f"NETS {NETS} ;"]
    for index in range(NETS):
        # Net i runs (i + 1) * 10 um across and 5 um up, with a via and a patch
        length = (index + 1) * 10000
        lines += [f"    - {net_name(index)} ( u{index} X ) ( u{index + 1} A ) + USE SIGNAL",
                  f"      + ROUTED met1 ( 1000 2000 ) ( {1000 + length} * )",
                  f"      NEW met2 ( {1000 + length} 2000 ) ( * 7000 )",
                  f"      NEW met1 ( {1000 + length} 2000 ) M1M2_PR",
                  "      NEW met1 ( 1000 2000 ) RECT ( -70 -85 70 85 ) ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def spef_text(changes=None, leave_out=()):
    """SPEF of every net: C of 0.1 fF and R of 1 ohm an um, as two capacitors and two resistors."""
    changes = changes or {}
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "tpcc"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    lines += [f"*{index + 10} {net_name(index)}" for index in range(NETS)]
    lines.append("")
    for index in range(NETS):
        if index in leave_out:
            continue
        length = (index + 1) * 10 + 5
        c_scale, r_scale = changes.get(index, (1.0, 1.0))
        capacitance = length * 1e-4 * c_scale
        resistance = length * 1.0 * r_scale
        lines += [f"*D_NET *{index + 10} {capacitance:.6g}", "*CONN", f"*I *u{index}:X O", f"*I *u{index + 1}:A I",
                  "*CAP", f"1 *{index + 10}:1 {capacitance / 2:.6g}", f"2 *{index + 10}:2 {capacitance / 2:.6g}",
                  "*RES", f"1 *u{index}:X *{index + 10}:1 {resistance / 2:.6g}",
                  f"2 *{index + 10}:1 *u{index + 1}:A {resistance / 2:.6g}", "*END", ""]
    return "\n".join(lines) + "\n"


def path_report(slack):
    return f"""Startpoint: r0 (rising edge-triggered flip-flop clocked by clk)
Endpoint: r1 (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock clk (rise edge)
                                       4.0000   data arrival time
-------------------------------------------------------------------------------------
                                       {slack:7.4f}   slack ({'MET' if slack >= 0 else 'VIOLATED'})

"""


# Sign-off's worst slews: u_sram/addr[i] at 0.5 ns less 10 ps a place
SLEWS = {f"u_win.g_bank[{index // 10}].u_sram/addr0[{index % 10}]": 0.5 - 0.01 * index for index in range(24)}


def slew_report():
    rows = [f"{pin:<40} 0.040000    {slew:.6f}   {0.04 - slew:.6f} (VIOLATED)" for pin, slew in SLEWS.items()]
    heading = ["max slew", "", "Pin                                        Limit        Slew       Slack",
               "-" * 72]
    return "\n".join(heading + rows[:1] + [""] + heading + rows) + "\n"


def timing_tsv(setup=0.33, hold=0.58, slews=None):
    lines = ["# spef test.spef", "# unannotated 0", f"worst\tsetup\t{setup:.6f}", f"worst\thold\t{hold:.6f}"]
    lines += [f"slew\t{pin}\t{value:.6f}" for pin, value in (slews or SLEWS).items()]
    return "\n".join(lines) + "\n"


def write_case(folder, flow_spef=None, tsv=None, reports=None):
    folder.mkdir(parents=True)
    (folder / "final.def").write_text(def_text())
    (folder / "flow.spef").write_text(flow_spef if flow_spef is not None else spef_text())
    (folder / "signoff.spef").write_text(spef_text())
    (folder / "flow.tsv").write_text(tsv if tsv is not None else timing_tsv())
    timing = folder / "signoff" / "timing" / MODE / CORNER
    timing.mkdir(parents=True)
    files = {"setup.rpt": path_report(0.45) + path_report(0.3268), "hold.rpt": path_report(0.5836),
             "max_slew.rpt": slew_report()}
    files.update(reports or {})
    for name, text in files.items():
        if text is not None:
            (timing / name).write_text(text)


def run(folder):
    command = [sys.executable, str(SCRIPT), "compare", "--label", "X0", "--def", str(folder / "final.def"),
               "--spef", f"{CORNER}={folder / 'flow.spef'}:{folder / 'signoff.spef'}",
               "--signoff", str(folder / "signoff"), "--timing", f"{MODE}:{CORNER}={folder / 'flow.tsv'}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def beyond_row(output, figure):
    """Whether the table marks the row that names the figure beyond its bound."""
    return any(figure in line and "**beyond**" in line for line in output.splitlines())


def shifted(pin, value):
    slews = dict(SLEWS)
    slews[pin] = value
    return slews


FIRST_PIN = next(iter(SLEWS))
BAD_INPUTS = [
    ("a long net 3% over in capacitance", lambda output: beyond_row(output, "``net103``"),
     {"flow_spef": spef_text(changes={103: (1.03, 1.0)})}),
    ("a long net 3% under in resistance", lambda output: beyond_row(output, "``u_core.data[98]``"),
     {"flow_spef": spef_text(changes={98: (1.0, 0.97)})}),
    ("a long net missing from the flow's SPEF", lambda output: beyond_row(output, "missing in the flow's SPEF"),
     {"flow_spef": spef_text(leave_out=(100,))}),
    ("a slew 30 ps and 6% over sign-off's", lambda output: beyond_row(output, f"slew ``{FIRST_PIN}``"),
     {"tsv": timing_tsv(slews=shifted(FIRST_PIN, 0.53))}),
    ("a worst setup slack 25 ps under sign-off's", lambda output: beyond_row(output, "worst setup slack"),
     {"tsv": timing_tsv(setup=0.3018)}),
    ("a slew of sign-off's missing from the flow's table", lambda output: beyond_row(output, "missing"),
     {"tsv": timing_tsv(slews={pin: value for pin, value in SLEWS.items() if pin != FIRST_PIN})}),
    ("a missing hold report", lambda output: "hold.rpt" in output and "FAIL" in output, {"reports": {"hold.rpt": None}}),
    ("a slew report without its section", lambda output: "lists no pin" in output or "unreadable" in output,
     {"reports": {"max_slew.rpt": "\n"}}),
    ("a path report whose slack line is lost", lambda output: "slack lines" in output,
     {"reports": {"setup.rpt": path_report(0.45) + path_report(0.3268).replace("slack (MET)", "slack")}}),
    ("an unparsed line in the slew report", lambda output: "unreadable line" in output,
     {"reports": {"max_slew.rpt": slew_report().replace("(VIOLATED)", "(VIOLATED) x", 3)}}),
    ("an unparsed line in the flow's timing table", lambda output: "unreadable line" in output,
     {"tsv": timing_tsv().replace("worst\thold\t0.580000", "worst\thold\tn/a")}),
    ("a flow timing table without its hold slack", lambda output: "no worst hold slack" in output,
     {"tsv": timing_tsv().replace("worst\thold\t0.580000\n", "")}),
    ("an unparsed resistor in the flow's SPEF", lambda output: "unreadable resistor" in output,
     {"flow_spef": spef_text().replace("2 *115:1 *u106:A", "2 *115:1")}),
]


def main():
    work = Path(tempfile.mkdtemp(prefix="parasitics_correlation_"))
    write_case(work / "good")
    status, output = run(work / "good")
    if status != 0 or "PASS X0" not in output:
        print(f"test_parasitics_correlation: FAIL: the good input does not pass (exit {status})\n{output[-2000:]}")
        return 1
    rows = sum(line.startswith('   "') for line in output.splitlines())
    print(f"test_parasitics_correlation: the good input passes with {rows} figures")

    missed = []
    for index, (name, caught, case) in enumerate(BAD_INPUTS):
        write_case(work / f"bad_{index}", **case)
        status, output = run(work / f"bad_{index}")
        if status == 1 and caught(output):
            print(f"test_parasitics_correlation: caught {name}")
        else:
            print(f"test_parasitics_correlation: MISSED {name}: exit {status}\n{output[-1500:]}")
            missed.append(name)
    if missed:
        print(f"test_parasitics_correlation: FAIL: {len(missed)} of {len(BAD_INPUTS)} bad inputs missed")
        return 1
    print(f"test_parasitics_correlation: PASS: all {len(BAD_INPUTS)} bad inputs caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
