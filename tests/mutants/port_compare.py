#!/usr/bin/env python3
# Side-by-side port runs of the RTL and the divider mutants

import argparse
import concurrent.futures
import json
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run_caught  # noqa: E402
import run_mutants  # noqa: E402

ROOT = run_mutants.ROOT
PORT_LOG = ROOT / "tests" / "mutants" / "port_log.sv"
WANTED = {"survivor": "equal", "near": "differs"}
RUN_SECONDS = 300


# The bench of design.json with the port log bound into tpcc, built as sign-off builds it
def build(rtl, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(rtl / Path(path).name) for path in design["files"]]
    bench = [str(ROOT / path) for path in design["bench"]["files"]] + [str(PORT_LOG)]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(threads), "-j", str(threads), "--top-module", design["bench"]["top"],
               "-Mdir", str(folder / "obj"), "-o", "bench", str(run_caught.SRAM_MODEL)] + sources + bench
    command += ["-v", str(run_caught.CELL_MODELS / "primitives.v"), "-v", str(run_caught.CELL_MODELS / "sky130_fd_sc_hd.v")]
    started = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"the bench build failed, see {folder / 'build.log'}")
    print(f"port-compare: {folder.name}: built in {time.time() - started:.0f} s", flush=True)
    return folder / "obj" / "bench"


def workloads(seeds):
    design = json.loads((ROOT / "design.json").read_text())
    runs = list(design["bench"]["plusargs"])
    runs += [f"+test=rls +seed={seed}" for seed in range(2, seeds + 2)]
    runs += [f"+test=workload +seed={seed}" for seed in range(2, seeds + 2)]
    return runs, design["clocks"][0]["period_ns"]


def run(binary, folder, plusargs, period):
    name = plusargs.replace("+", "").replace(" ", ",").replace("=", "-")
    log = folder / f"{name}.ports"
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}", f"+port_log={log}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    text = result.stdout + result.stderr
    (folder / f"{name}.log").write_text(text)
    verdict = run_caught.judge(result.returncode, text.splitlines())
    return log, verdict or "pass"


# First line at which two port logs differ, or None
def first_difference(reference, changed):
    with open(reference) as left, open(changed) as right:
        for number, (one, other) in enumerate(zip(left, right), 1):
            if one != other:
                return number, one.strip(), other.strip()
    lengths = (sum(1 for _ in open(reference)), sum(1 for _ in open(changed)))
    if lengths[0] != lengths[1]:
        return min(lengths) + 1, f"{lengths[0]} lines", f"{lengths[1]} lines"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the bench on the RTL and on divider mutants and compare "
                                                 "every output port in every cycle")
    parser.add_argument("--build", default=str(ROOT / "build" / "port-compare"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=8, help="extra seeds of the rls and workload runs")
    parser.add_argument("names", nargs="*", default=["quotient_counter", "quotient_count"])
    args = parser.parse_args(argv)

    folder = Path(args.build).resolve()
    copies = {"rtl": ROOT / "rtl"}
    for name in args.names:
        if run_mutants.CHANGES[name]["file"] != "tpcc_rls_div.sv":
            raise SystemExit(f"port-compare: {name} is not a change of the divider")
        (folder / name).mkdir(parents=True, exist_ok=True)
        run_mutants.make_copy(name, folder / name)
        copies[name] = folder / name / "rtl"

    # Build every copy at once, sharing the threads
    each = max(1, args.threads // len(copies))
    with concurrent.futures.ThreadPoolExecutor(len(copies)) as pool:
        jobs = {label: pool.submit(build, rtl, folder / label, each) for label, rtl in copies.items()}
        binaries = {label: job.result() for label, job in jobs.items()}

    runs, period = workloads(args.seeds)
    failed = []
    logs = {}
    for label in copies:
        logs[label] = {}
        for plusargs in runs:
            log, verdict = run(binaries[label], folder / label, plusargs, period)
            logs[label][plusargs] = log
            if label == "rtl" and verdict != "pass":
                print(f"port-compare: rtl: {plusargs}: {verdict}", flush=True)
                failed.append(f"rtl {plusargs}")
    print(f"port-compare: rtl: {len(runs)} runs", flush=True)

    for name in args.names:
        change = run_mutants.CHANGES[name]
        differing = []
        for plusargs in runs:
            difference = first_difference(logs["rtl"][plusargs], logs[name][plusargs])
            tail = logs[name][plusargs].read_text().splitlines()[-1:]
            counts = tail[0] if tail and tail[0].startswith("divider") else "no divider count"
            if difference:
                differing.append(plusargs)
                line, one, other = difference
                print(f"port-compare: {name}: {plusargs}: differs at line {line}: rtl '{one}', mutant '{other}'",
                      flush=True)
            else:
                print(f"port-compare: {name}: {plusargs}: every port equal, {counts}", flush=True)
        found = "differs" if differing else "equal"
        wanted = WANTED[change["kind"]]
        ok = found == wanted
        print(f"port-compare: {name}: {len(differing)} of {len(runs)} runs differ, needs {wanted}, "
              f"{'PASS' if ok else 'FAIL'}", flush=True)
        if not ok:
            failed.append(name)

    if failed:
        print(f"port-compare: FAIL: {' '.join(failed)}")
        return 1
    print(f"port-compare: PASS: {' '.join(args.names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
