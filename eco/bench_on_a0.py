#!/usr/bin/env python3
# A1's bench on A0's RTL

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = Path("build/a1/bench_on_a0")
A1_CONFIG = Path("signoff/tpcc_a1.toml")
A0_CONFIG = Path("signoff/tpcc.toml")
BENCH_PATCH = Path("eco/a1_bench.patch")
RTL_PATCH = Path("eco/a1_rtl.patch")
PACKAGE = Path("tb/tpcc_tb_pkg.sv")
GAINS = ("CAR_GAIN", "DLL_GAIN")


def say(text):
    print(f"bench_on_a0: {text}", flush=True)


def reset_values(package):
    # Read the gains from the bench's function of reset values, not from its masks
    text = package.read_text()
    body = re.search(r"function automatic logic \[31:0\] reg_reset\(.*?endfunction", text, re.S)
    if body is None:
        raise SystemExit(f"bench_on_a0: no function reg_reset in {package}")
    text = body.group(0)
    values = {}
    for gain in GAINS:
        found = re.findall(rf"REG_{gain}: return 32'h([0-9A-Fa-f_]+);", text)
        if len(found) != 1:
            raise SystemExit(f"bench_on_a0: no single reset value of {gain} in {package}")
        values[gain] = int(found[0].replace("_", ""), 16)
    return values


def make_copy(folder, patches):
    source = folder / "src"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir(parents=True)
    shutil.copytree("rtl", source / "rtl")
    shutil.copytree("tb", source / "tb")
    for patch in patches:
        say(f"applying {patch}")
        with open(patch) as handle:
            subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", str(source)],
                           stdin=handle, check=True)
    design = folder / "design.json"
    subprocess.run([sys.executable, "eco/design_json.py", "--design", "design.json",
                    "--copy", str(source), "--out", str(design)], check=True)
    return design


def write_config(design, config):
    # Take A1's configuration whole and point it at the mixed copy
    text = A1_CONFIG.read_text()
    text, count = re.subn(r'(?m)^design = ".*"$', f'design = "{design}"', text)
    if count != 1:
        raise SystemExit(f"bench_on_a0: {A1_CONFIG} has {count} design lines, not one")
    if tomllib.loads(text)["design"] != str(design):
        raise SystemExit(f"bench_on_a0: {config} does not name {design}")
    config.write_text(text)


def run_signoff(config, out, jobs):
    say(f"signoff run {config} --only design,bench, logs in {out}")
    command = ["signoff", "run", str(config), "--only", "design,bench", "-j", str(jobs),
               "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(("PASS", "FAIL", "SIGNOFF")):
            say(f"  {line}")
    if result.returncode not in (0, 1):
        say(f"  signoff exited {result.returncode}: {result.stderr.strip()}")
        return None
    report = out / "report.json"
    if not report.is_file():
        say(f"  no {report}")
        return None
    return json.loads(report.read_text())


def status(report, check):
    return report["checks"].get(check, {}).get("status", "not run")


def bench_runs(report):
    return [item for item in report["checks"]["bench"]["items"] if item["name"].startswith("run/")]


def judge_mixed(report, out, plusargs, a0, a1):
    problems = []
    if status(report, "design") != "pass":
        problems.append(f"design check {status(report, 'design')}, so the bench was not judged")
        return problems
    if status(report, "bench") != "fail":
        problems.append(f"bench check {status(report, 'bench')}, expected fail")
    runs = bench_runs(report)
    if len(runs) != len(plusargs):
        problems.append(f"{len(runs)} bench runs reported, design.json gives {len(plusargs)}")

    # Require every run to fail, first on the reset value of a gain
    mismatch = {gain: f"{gain} reads {a0[gain]:08x}, expected {a1[gain]:08x}" for gain in GAINS}
    for item in runs:
        name = item["name"][len("run/"):]
        log = out / "bench" / f"run.{name}.log"
        if item["status"] == "pass":
            problems.append(f"run {name} passed")
            continue
        if not log.is_file():
            problems.append(f"run {name}: no log {log}")
            continue
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if "ERROR" in line]
        if not any(line.strip() == "BENCH FAIL" for line in lines):
            problems.append(f"run {name} printed no BENCH FAIL")
        if not errors or not any(text in errors[0] for text in mismatch.values()):
            problems.append(f"run {name}: first error is not a gain reset value: "
                            f"{errors[0] if errors else 'none'}")
        for gain, text in mismatch.items():
            found = [line for line in errors if text in line]
            if not found:
                problems.append(f"run {name}: no error for {gain}")
            else:
                say(f"  {name}: {len(found)} {gain} reset mismatches, first: {found[0].strip()}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--with-rtl-patch", action="store_true",
                        help="give the copy A1's RTL too, so the bench passes and this check fails")
    parser.add_argument("--skip-control", action="store_true",
                        help="leave out the run of A0's own bench on A0's RTL")
    args = parser.parse_args()

    os.chdir(ROOT)
    a0 = reset_values(PACKAGE)

    # Build A0's RTL with A1's bench
    patches = [BENCH_PATCH] + ([RTL_PATCH] if args.with_rtl_patch else [])
    folder = OUT / "with_rtl_patch" if args.with_rtl_patch else OUT
    say(f"copy of rtl/ and tb/ in {folder}/src, patched with {', '.join(map(str, patches))}")
    design = make_copy(folder, patches)
    a1 = reset_values(folder / "src" / PACKAGE)
    for gain in GAINS:
        say(f"{gain} resets to {a0[gain]:04x} in A0's bench and {a1[gain]:04x} in A1's")
        if a0[gain] == a1[gain]:
            raise SystemExit(f"bench_on_a0: A1's bench expects A0's reset value of {gain}")
    config = folder / "tpcc_a1_on_a0.toml"
    write_config(design, config)
    plusargs = json.loads(design.read_text())["bench"]["plusargs"]

    # Expect the bench to fail on the gains' reset values
    out = folder / "signoff"
    report = run_signoff(config, out, args.jobs)
    problems = ["sign-off gave no report"] if report is None else \
        judge_mixed(report, out, plusargs, a0, a1)

    # Expect A0's own bench still to pass on A0
    if not args.skip_control:
        control = folder / "a0_signoff"
        report = run_signoff(A0_CONFIG, control, args.jobs)
        if report is None:
            problems.append("control: sign-off gave no report")
        else:
            for check in ("design", "bench"):
                if status(report, check) != "pass":
                    problems.append(f"control: A0's bench on A0, {check} check "
                                    f"{status(report, check)}")
            say(f"  control: {sum(item['status'] == 'pass' for item in bench_runs(report))} "
                f"of {len(bench_runs(report))} runs of A0's bench pass on A0")

    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"FAIL, {len(problems)} problems")
        return 1
    say("PASS: A1's bench fails on A0's RTL at the reset values of both gains in every run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
