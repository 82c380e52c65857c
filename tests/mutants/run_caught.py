#!/usr/bin/env python3
# Tests that catch the surviving mutants

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run_mutants  # noqa: E402

ROOT = run_mutants.ROOT
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODEL = ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
DIVIDER_CHECK = "tb/tpcc_rls_div_check.sv"
RUN_SECONDS = 300


# Top-level bench with the divider checker, built in Verilator with the options that
# sign-off's bench check uses. The checker is added here, because sign-off's design check
# rejects its bind into the design, so design.json does not list it.
def build_bench(rtl, folder, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(rtl / Path(path).name) for path in design["files"]]
    bench = [str(ROOT / path) for path in dict.fromkeys(design["bench"]["files"] + [DIVIDER_CHECK])]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(threads), "-j", str(threads), "--top-module", design["bench"]["top"],
               "-Mdir", str(folder / "obj"), "-o", "bench", str(SRAM_MODEL)] + sources + bench
    command += ["-v", str(CELL_MODELS / "primitives.v"), "-v", str(CELL_MODELS / "sky130_fd_sc_hd.v")]
    started = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the bench build failed, see {folder / 'build.log'}")
    return folder / "obj" / "bench", time.time() - started


# A run passes as sign-off reads it: last line BENCH PASS, no BENCH FAIL, no error, exit 0.
# The simulator's own closing report, whose lines begin with "- ", follows the bench's last line.
def judge(code, lines):
    for line in lines:
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            return line.strip()
    if code != 0:
        return f"exit status {code}"
    while lines and lines[-1].startswith("- "):
        lines = lines[:-1]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return ""


def run_bench(rtl, folder, label, threads):
    folder.mkdir(parents=True, exist_ok=True)
    print(f"  {label}: building the bench from {rtl}", flush=True)
    binary, seconds = build_bench(rtl, folder, threads)
    print(f"  {label}: built in {seconds:.0f} s", flush=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    failures = []
    total = 0.0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
        started = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
            code, text = result.returncode, result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            code, text = "timeout", (expired.stdout or b"").decode(errors="replace")
        seconds = time.time() - started
        total += seconds
        (folder / f"run.{name}.log").write_text(text)
        verdict = judge(code, text.splitlines())
        print(f"  {label}: {name}: {'FAIL' if verdict else 'pass'} in {seconds:.1f} s"
              + (f": {verdict}" if verdict else ""), flush=True)
        if verdict:
            failures.append(name)
    print(f"  {label}: {len(failures)} of {len(design['bench']['plusargs'])} runs failed, "
          f"{total:.1f} s of runs", flush=True)
    return failures


# Kernel unit test at the sizes that build the mutated operand's term
def run_kernel(rtl, folder, label, threads, nterms="8"):
    folder.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(ROOT / "tests/unit/mpk/run_mpk.py"), "--rtl", str(rtl), "--nterms", nterms,
               "--workdir", str(folder)]
    print(f"  {label}: kernel unit test at NTERMS={nterms} on {rtl}", flush=True)
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    closing = ""
    with open(folder / "run_mpk.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            print(f"  {label}: {line.rstrip()}", flush=True)
            if re.fullmatch(r"\d+ passed, \d+ failed", line.strip()):
                closing = line.strip()
    process.wait()

    # A build failure or a crash is no catch, so judge only a test that ran to its closing line.
    if not closing:
        raise RuntimeError(f"the kernel unit test did not run to its end (exit status {process.returncode})")
    failed = int(closing.split()[2])
    return [closing] if failed or process.returncode else []


def run_rls(rtl, folder, label, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(ROOT / "tests/unit/rls/run_rls.py"), "--rtl", str(rtl), "--workdir", str(folder)]
    print(f"  {label}: RLS unit test with the divider checker on {rtl}", flush=True)
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    closing, checker = "", []
    with open(folder / "run_rls.log", "w") as log:
        for line in process.stdout:
            log.write(line)
            print(f"  {label}: {line.rstrip()}", flush=True)
            if re.fullmatch(r"\d+ passed, \d+ failed", line.strip()):
                closing = line.strip()
            if "tpcc_rls_div_check" in line and "Assertion failed" in line and not checker:
                checker.append(line.strip())
    process.wait()

    # A build failure or a crash is no catch, so judge only a test that ran to its closing line.
    if not closing:
        raise RuntimeError(f"the RLS unit test did not run to its end (exit status {process.returncode})")
    failed = int(closing.split()[2])
    return checker + [closing] if failed or process.returncode else []


# Each test: the change it runs on, its title and its runner
TESTS = {
    "quotient_counter": ("quotient_counter", "top-level bench", run_bench),
    "quotient_counter_unit": ("quotient_counter", "RLS unit test, which runs in CI", run_rls),
    "power_delay": ("power_delay", "kernel unit test at NTERMS=8", run_kernel),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the test that must catch each surviving mutant")
    parser.add_argument("--build", default=str(ROOT / "build" / "mutants-tests"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--skip-clean", action="store_true", help="run the mutated copy only")
    parser.add_argument("names", nargs="*", help=f"mutants to run, of {', '.join(TESTS)} (default all)")
    args = parser.parse_args(argv)
    unknown = [name for name in args.names if name not in TESTS]
    if unknown:
        parser.error(f"no test for {' '.join(unknown)}")

    names = args.names or list(TESTS)
    failed = []
    for name in names:
        change, title, test = TESTS[name]
        folder = Path(args.build).resolve() / name
        folder.mkdir(parents=True, exist_ok=True)
        print(f"caught: {name}: {run_mutants.CHANGES[change]['text']}, by the {title}", flush=True)
        started = time.time()

        # Run the test on a changed copy of the RTL, which must fail
        run_mutants.make_copy(change, folder / "mutant")
        print(f"  change: {(folder / 'mutant' / 'change.diff').read_text().strip()}", flush=True)
        mutant_failures = test(folder / "mutant" / "rtl", folder / "mutant" / "test", "mutant", args.threads)
        caught = bool(mutant_failures)
        print(f"caught: {name}: mutant {'caught' if caught else 'NOT caught'}"
              + (f" ({', '.join(mutant_failures)})" if caught else ""), flush=True)

        # Run the same test on the RTL itself, which must pass
        clean = True
        if not args.skip_clean:
            clean_failures = test(ROOT / "rtl", folder / "clean", "clean", args.threads)
            clean = not clean_failures
            print(f"caught: {name}: clean RTL {'passes' if clean else 'FAILS'}"
                  + ("" if clean else f" ({', '.join(clean_failures)})"), flush=True)

        ok = caught and clean
        print(f"caught: {name}: {'PASS' if ok else 'FAIL'} in {time.time() - started:.0f} s", flush=True)
        if not ok:
            failed.append(name)

    if failed:
        print(f"caught: FAIL: {' '.join(failed)}")
        return 1
    print(f"caught: PASS: {' '.join(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
