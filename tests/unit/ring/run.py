#!/usr/bin/env python3
"""Build the ring unit testbench and run it over several clock settings."""

import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "ring")
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")

SOURCES = [
    "tests/unit/ring/tb_ring.sv",
    "rtl/tpcc_ring.sv",
    "rtl/tpcc_ring_node.sv",
    "rtl/tpcc_ring_regs.sv",
    "rtl/tpcc_sync.sv",
    "rtl/tpcc_rstsync.sv",
    "rtl/tpcc_clkgate.sv",
]

# Runs: name, NTERMS, clk period, ring_clk period, ring phase, seed
RUNS = [
    ("nominal", 8, 13.333, 40.0, 3.7, 1),
    ("drifting", 8, 13.331, 40.017, 11.0, 2),
    ("fast_core", 8, 7.1, 40.0, 5.0, 3),
    ("slow_core", 8, 211.0, 40.0, 17.0, 4),
    ("fast_ring", 8, 13.333, 14.9, 2.0, 5),
    ("nominal_seed", 8, 13.333, 40.0, 29.3, 6),
    ("six_terms", 6, 13.333, 40.0, 7.9, 7),
]


def build_command(nterms, jobs):
    simulator = os.environ.get("VERILATOR", "verilator").split()
    command = simulator + [
        "--binary", "--timing", "-j", str(jobs),
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        "--timescale", "1ns/1ps", "--unroll-count", "4", "--inline-mult", "0",
        "-Wno-fatal", "-Wno-TIMESCALEMOD", "-Wno-SYNCASYNCNET",
        "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--top-module", "tb_ring",
        f"-GNTERMS={nterms}",
        "--Mdir", os.path.join(BUILD, f"obj_{nterms}"),
        "-o", "tb_ring",
    ]
    command += [os.path.join(ROOT, name) for name in SOURCES]
    command += ["-v", os.path.join(CELLS, "primitives.v"), "-v", os.path.join(CELLS, "sky130_fd_sc_hd.v")]
    return command


def build(sizes):
    """Build one binary per NTERMS value side by side, four jobs in all."""
    os.makedirs(BUILD, exist_ok=True)
    jobs = max(1, 4 // len(sizes))
    processes = []
    for nterms in sizes:
        print(f"building the testbench for NTERMS = {nterms}", flush=True)
        log = open(os.path.join(BUILD, f"build_{nterms}.log"), "w")
        command = build_command(nterms, jobs)
        processes.append((nterms, log, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=BUILD)))
    ok = True
    for nterms, log, process in processes:
        if process.wait() != 0:
            print(f"build for NTERMS = {nterms} failed, see {log.name}")
            ok = False
        log.close()
    return ok


def run(name, nterms, clk_ns, ring_ns, phase_ns, seed):
    binary = os.path.join(BUILD, f"obj_{nterms}", "tb_ring")
    arguments = [
        binary,
        f"+clk_ns={clk_ns}",
        f"+ring_ns={ring_ns}",
        f"+phase_ns={phase_ns}",
        f"+seed={seed}",
        f"+verilator+seed+{seed}",
        "+verilator+rand+reset+2",
    ]
    start = time.time()
    result = subprocess.run(arguments, capture_output=True, text=True, cwd=BUILD)
    with open(os.path.join(BUILD, f"{name}.log"), "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    tests = []
    for line in result.stdout.splitlines():
        match = re.match(r"TEST (\S+)\s+(ok|FAIL) ", line)
        if match:
            tests.append((match.group(1), match.group(2) == "ok", line))
        elif line.startswith("  FAIL") or line.startswith("  ") and name == "nominal":
            print(f"    {line.strip()}")
    finished = "RESULT errors" in result.stdout
    print(f"  {name}: {len(tests)} tests in {time.time() - start:.1f} s", flush=True)
    for test, ok, line in tests:
        print(f"    {line}")
    if not finished:
        tests.append(("finish", False, "did not finish"))
        print("    did not finish")
    return tests


def main():
    passed = 0
    failed = 0
    if not build(sorted({settings[1] for settings in RUNS})):
        print("0 passed, 1 failed")
        return 1
    for settings in RUNS:
        print(f"running {settings[0]}", flush=True)
        for _, ok, _ in run(*settings):
            if ok:
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
